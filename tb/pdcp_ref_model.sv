// PDCP reference model

package pdcp_ref_pkg;

  localparam int HANDLES = 2048;
  localparam int ENTRIES = 256;
  localparam int CHUNKS = 256;
  localparam int MAX_SLICES = 8;
  localparam int READ_LATENCY_LIMIT = 14;
  localparam int REPORT_LATENCY_LIMIT = 6;
  localparam int HANDLE_LATENCY_LIMIT = 8;
  localparam int CREDIT_LIMIT = 1023;

  // Cycles from the fall of rst_core_n until the block counts as in reset.
  // No figure is given for the assertion, so the release latency is used.
  localparam int RESET_ACT = 8;

  // Slack granted to a notice that was already on its way when the leg's own
  // report was taken, because cancellation only acts once the report is applied.
  localparam int NOTICE_CANCEL_SLACK = REPORT_LATENCY_LIMIT + 2;

  // Latest notice after the event that owes it, while the slice owes the leg no
  // other notice. Each other notice of the slice to the leg adds a poll round.
  localparam int NOTICE_LATENCY = 20;

  // A gap inside a burst is a fault only while this many credits are held,
  // which covers every reservation that can be in flight ahead of the port.
  localparam int GAP_CREDIT_FLOOR = 20;

  typedef enum int {
    SDU_FILLING,
    SDU_WAITING,
    SDU_LIVE,
    SDU_RETURNED,
    SDU_VOID
  } sdu_state_e;

  typedef enum int {
    POL_NONE,
    POL_READ,
    POL_REPORT,
    POL_NOTICE
  } leg_policy_e;

  localparam int KIND_DATA = 0;
  localparam int KIND_HEADER = 1;
  localparam int KIND_ERROR = 2;

  localparam int CAUSE_DELIVERED = 0;
  localparam int CAUSE_DROPPED = 1;
  localparam int CAUSE_EXPIRED = 2;

  localparam int STATUS_DELIVERED = 1;
  localparam int STATUS_DROPPED = 2;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_TICK_PERIOD = 12'h004;
  localparam logic [11:0] ADDR_TICK_NOW = 12'h008;
  localparam logic [11:0] ADDR_SDUS_IN = 12'h010;
  localparam logic [11:0] ADDR_FREED_DELIVERED = 12'h014;
  localparam logic [11:0] ADDR_FREED_DROPPED = 12'h018;
  localparam logic [11:0] ADDR_FREED_EXPIRED = 12'h01C;
  localparam logic [11:0] ADDR_DROPPED_REPORTS_A = 12'h020;
  localparam logic [11:0] ADDR_DROPPED_REPORTS_B = 12'h024;
  localparam logic [11:0] ADDR_ERROR_BEATS_A = 12'h028;
  localparam logic [11:0] ADDR_ERROR_BEATS_B = 12'h02C;
  localparam logic [11:0] ADDR_NOTICES_A = 12'h030;
  localparam logic [11:0] ADDR_NOTICES_B = 12'h034;
  localparam logic [11:0] ADDR_BEARER = 12'h100;

  localparam logic [31:0] ID_BASE = 32'h5044_0000;
  localparam logic [7:0] ID_REVISION = 8'd1;
  localparam logic [31:0] TICK_PERIOD_RESET = 32'h0000_03FF;
  localparam logic [31:0] TICK_PERIOD_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] BEARER_RESET = 32'h0001_0000;
  localparam logic [31:0] BEARER_MASK = 32'h0003_03FF;

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [31:0] apply_strobes(logic [31:0] old_value, logic [31:0] new_value,
                                                 logic [3:0] strobes);
    logic [31:0] result;
    result = old_value;
    for (int i = 0; i < 4; i++)
      if (strobes[i])
        result[8*i +: 8] = new_value[8*i +: 8];
    return result;
  endfunction

  function automatic int tick_cycles(logic [31:0] period);
    int value;
    value = int'(period & TICK_PERIOD_MASK);
    if (value < 7)
      value = 7;
    return value + 1;
  endfunction

  // Pseudo-random numbers
  // Draw from an own generator so that a run repeats in every simulator.
  class pdcp_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      if (high <= low)
        return low;
      span = longint'(high - low) + 1;
      return low + int'((next() >> 16) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [127:0] beat();
      return {next(), next()};
    endfunction
  endclass

  // What each leg does with one SDU
  class pdcp_plan;
    int policy[2];
    int status[2];
    int delay[2];
    int head_max[2];
    int cont_max[2];

    function new();
      for (int leg = 0; leg < 2; leg++) begin
        policy[leg] = POL_READ;
        status[leg] = STATUS_DELIVERED;
        delay[leg] = 0;
        head_max[leg] = 8;
        cont_max[leg] = 16;
      end
    endfunction

    function void set_both(int policy_value);
      policy[0] = policy_value;
      policy[1] = policy_value;
    endfunction
  endclass

  class pdcp_sdu;
    int serial;
    sdu_state_e state;
    int handle = -1;
    int slice = -1;
    int beats;
    int last_bytes;
    logic [47:0] desc;
    logic [127:0] data[$];
    int bearer;
    int timer;
    bit dup;
    bit primary;
    bit serve[2];
    longint first_cycle;
    longint last_cycle;
    longint issue_cycle;
    longint return_cycle;
    int return_cause = -1;

    // discard timer window
    bit timer_known;
    longint expiry_lo;
    longint expiry_hi;
    longint expiry_tick;

    bit reported[2];
    int status[2];
    longint report_cycle[2];
    int owed_delivery[2];
    longint delivery_event[2];
    longint delivery_mark[2];
    longint expiry_mark[2];
    int notices[2];
    bit report_queued[2];

    int chunk_of[];
    pdcp_plan plan;

    function int chunks();
      return (beats + 3) / 4;
    endfunction

    function string name();
      return $sformatf("SDU %0d (handle %03h)", serial, handle);
    endfunction
  endclass

  class pdcp_burst;
    int leg;
    logic [31:0] word;
    int handle;
    bit head;
    int chunk;
    int start_beat;
    int beats;
    longint taken_cycle;
    pdcp_sdu sdu;
    bit must_error;
    bit may_error;
    int first_index;
    int last_index;
    int next_index;
    bit header_done;
    bit started;
    longint first_cycle;
    longint previous_cycle;
    int delivered;
    bit idle_request;
    int phase;
    bit errored;
    bit ended;
    bit complete;
    int token_chunk;
    int token_beat;
  endclass

  class pdcp_ref_model;
    longint cycle;
    int num_slices = MAX_SLICES;
    int errors;
    bit in_reset = 1;
    longint leave_cycle;

    // registers
    logic [31:0] tick_period = TICK_PERIOD_RESET;
    logic [31:0] bearer_value[32];
    logic [31:0] bearer_before[32];
    longint bearer_accept_cycle[32];
    longint bearer_effect_cycle[32];

    // counters since the last core reset
    longint sdus_in;
    longint freed[3];
    longint dropped_reports[2];
    longint error_beats[2];
    longint notices_sent[2];

    // cycles with a notice on both legs, over the whole run
    longint notice_pairs;

    // SDUs
    int next_serial;
    pdcp_sdu filling;
    pdcp_sdu waiting[$];
    pdcp_sdu by_handle[HANDLES];
    longint handle_taken_cycle[HANDLES];
    int held_count;
    int chunks_held;
    int chunks_peak;
    int slice_chunks[MAX_SLICES];
    int slice_chunks_peak;
    int held_in_slice[MAX_SLICES];
    int timed_in_slice[MAX_SLICES];
    int timed_peak[MAX_SLICES];
    int start_phase = -1;
    pdcp_sdu chunk_owner[MAX_SLICES][CHUNKS];
    bit chunk_known_free[MAX_SLICES][CHUNKS];

    // legs
    pdcp_burst bursts[2][$];
    longint credits_given[2];
    longint beats_spent[2];
    longint last_burst_end[2];
    longint low_credit_cycle[2];

    // Tick k starts at tick_base_cycle + (k - tick_base) * tick_length, give or take tick_slack.
    bit tick_valid;
    longint tick_base;
    longint tick_base_cycle;
    longint tick_length;
    longint tick_slack;

    // timed SDUs by expiry tick, and by expiry tick and slice
    int expiring_at[longint];
    int slice_expiring[longint];

    // figures
    int latency_max = -1;
    int latency_min_table[2][4][2][4][MAX_SLICES];
    int latency_max_table[2][4][2][4][MAX_SLICES];
    longint burst_beats[2];
    longint burst_cycles[2];
    int released_by_expiry;
    int released_by_reports;
    int error_beats_total;

    // notices sent, or cancelled by the leg's own report, by leg and slice
    longint notice_marks[2][MAX_SLICES];

    function new();
      for (int b = 0; b < 32; b++) begin
        bearer_value[b] = BEARER_RESET;
        bearer_before[b] = BEARER_RESET;
        bearer_accept_cycle[b] = -1;
        bearer_effect_cycle[b] = -1;
      end
      for (int h = 0; h < HANDLES; h++)
        handle_taken_cycle[h] = -1;
      clear_latency();
    endfunction

    function void clear_latency();
      for (int leg = 0; leg < 2; leg++)
        for (int p = 0; p < 4; p++)
          for (int head = 0; head < 2; head++)
            for (int b = 0; b < 4; b++)
              for (int s = 0; s < MAX_SLICES; s++) begin
                latency_min_table[leg][p][head][b][s] = -1;
                latency_max_table[leg][p][head][b][s] = -1;
              end
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------
    // Resets

    // Void every SDU when a core reset is first seen.
    function void core_reset_begin();
      in_reset = 1;
      filling = null;
      waiting.delete();
      for (int h = 0; h < HANDLES; h++) begin
        if (by_handle[h] != null)
          by_handle[h].state = SDU_VOID;
        by_handle[h] = null;
        handle_taken_cycle[h] = -1;
      end
      for (int s = 0; s < MAX_SLICES; s++) begin
        held_in_slice[s] = 0;
        slice_chunks[s] = 0;
        timed_in_slice[s] = 0;
        timed_peak[s] = 0;
        for (int c = 0; c < CHUNKS; c++) begin
          chunk_owner[s][c] = null;
          chunk_known_free[s][c] = 0;
        end
      end
      held_count = 0;
      chunks_held = 0;
      expiring_at.delete();
      slice_expiring.delete();
      for (int leg = 0; leg < 2; leg++)
        bursts[leg].delete();
    endfunction

    // Return registers and counters to reset values when the core leaves reset.
    function void core_reset_end(longint leave);
      in_reset = 0;
      leave_cycle = leave;
      start_phase = -1;
      tick_period = TICK_PERIOD_RESET;
      for (int b = 0; b < 32; b++) begin
        bearer_value[b] = BEARER_RESET;
        bearer_before[b] = BEARER_RESET;
        bearer_accept_cycle[b] = -1;
        bearer_effect_cycle[b] = -1;
      end
      sdus_in = 0;
      for (int c = 0; c < 3; c++)
        freed[c] = 0;
      for (int leg = 0; leg < 2; leg++) begin
        dropped_reports[leg] = 0;
        error_beats[leg] = 0;
        notices_sent[leg] = 0;
        credits_given[leg] = 0;
        beats_spent[leg] = 0;
        last_burst_end[leg] = leave - 1;
        low_credit_cycle[leg] = leave;
      end
      tick_valid = 1;
      tick_base = 0;
      tick_base_cycle = leave;
      tick_length = tick_cycles(tick_period);
      tick_slack = 16;
    endfunction

    // ------------------------------------------------------------------
    // Discard timer tick tracking

    function void tick_lost();
      tick_valid = 0;
    endfunction

    function void tick_calibrated(longint base, longint base_cycle, longint slack);
      tick_valid = 1;
      tick_base = base;
      tick_base_cycle = base_cycle;
      tick_length = tick_cycles(tick_period);
      tick_slack = slack;
    endfunction

    function longint tick_low(longint at);
      return tick_base + floor_div(at - tick_base_cycle - tick_slack, tick_length);
    endfunction

    function longint tick_high(longint at);
      return tick_base + floor_div(at - tick_base_cycle + tick_slack, tick_length);
    endfunction

    function longint tick_start_low(longint tick);
      return tick_base_cycle + (tick - tick_base) * tick_length - tick_slack;
    endfunction

    function longint tick_start_high(longint tick);
      return tick_base_cycle + (tick - tick_base) * tick_length + tick_slack;
    endfunction

    // Predicted tick value at a cycle, or -1 when it can't be told apart from a neighbour.
    function longint tick_at(longint at);
      if (!tick_valid || tick_low(at) != tick_high(at))
        return -1;
      return tick_low(at);
    endfunction

    // Latest cycle by which the SDU's expiry must have started its release: 32 cycles after the
    // tick, plus one for each other SDU of the slice that may expire at that tick.
    function longint release_deadline(pdcp_sdu s);
      int others;
      others = -1;
      for (longint t = s.expiry_tick - 1; t <= s.expiry_tick + 1; t++)
        if (slice_expiring.exists(t * MAX_SLICES + s.slice))
          others += slice_expiring[t * MAX_SLICES + s.slice];
      return max2(s.expiry_hi + 32 + max2(others, 0), s.issue_cycle + 4);
    endfunction

    // Earliest cycle at which the SDU's expiry can start its release.
    function longint release_earliest(pdcp_sdu s);
      return max2(s.expiry_lo, s.last_cycle);
    endfunction

    function bit expiry_possible(pdcp_sdu s, longint at);
      if (s.timer == 0)
        return 0;
      if (!s.timer_known)
        return 1;
      return at >= release_earliest(s);
    endfunction

    // An SDU whose timer has run out by the cycle in which its last beat is taken is released as it
    // goes live, so reads and reports from the cycle after its handle find the release started.
    function bit expired_on_issue(pdcp_sdu s);
      return s.timer != 0 && s.timer_known && s.state != SDU_FILLING && s.expiry_hi <= s.last_cycle;
    endfunction

    function bit expiry_certain(pdcp_sdu s, longint at);
      if (s.timer == 0 || !s.timer_known || s.slice < 0)
        return 0;
      if (expired_on_issue(s))
        return at > s.issue_cycle;
      return at > release_deadline(s);
    endfunction

    // ------------------------------------------------------------------
    // Bearer configuration

    function void bearer_write(int bearer, logic [31:0] value, logic [3:0] strobes);
      bearer_before[bearer] = bearer_value[bearer];
      bearer_value[bearer] = apply_strobes(bearer_value[bearer], value, strobes) & BEARER_MASK;
      bearer_accept_cycle[bearer] = cycle;
      bearer_effect_cycle[bearer] = -1;
    endfunction

    function void bearer_response(int bearer, longint response_cycle);
      bearer_effect_cycle[bearer] = response_cycle + 2;
    endfunction

    // A write that an AXI4-Lite reset may or may not have let through is settled by a read.
    function void bearer_settle(int bearer, logic [31:0] value);
      bearer_before[bearer] = value;
      bearer_value[bearer] = value;
      bearer_accept_cycle[bearer] = -1;
      bearer_effect_cycle[bearer] = -1;
    endfunction

    function bit bearer_changing(int bearer, longint at);
      if (bearer_accept_cycle[bearer] < 0)
        return 0;
      if (bearer_effect_cycle[bearer] < 0)
        return 1;
      return at < bearer_effect_cycle[bearer];
    endfunction

    // ------------------------------------------------------------------
    // Ingress

    function pdcp_sdu ingress_beat(logic [127:0] data, logic [47:0] desc, bit last, logic [3:0] bytes,
                                   pdcp_plan plan);
      pdcp_sdu s;
      logic [31:0] config_word;
      longint t0_low;
      longint t0_high;
      if (filling == null) begin
        s = new();
        s.serial = next_serial++;
        s.state = SDU_FILLING;
        s.desc = desc;
        s.bearer = int'(desc[4:0]);
        s.first_cycle = cycle;
        s.plan = plan;
        if (bearer_changing(s.bearer, cycle))
          fail($sformatf("bench: SDU %0d started while bearer %0d was being written", s.serial, s.bearer));
        config_word = bearer_value[s.bearer];
        s.timer = int'(config_word[9:0]);
        s.dup = config_word[16];
        s.primary = config_word[17];
        s.serve[0] = s.dup || !s.primary;
        s.serve[1] = s.dup || s.primary;
        if (s.timer != 0 && tick_valid) begin
          t0_low = tick_low(cycle);
          t0_high = tick_high(cycle);
          s.timer_known = 1;
          s.expiry_lo = tick_start_low(t0_low + s.timer);
          s.expiry_hi = tick_start_high(t0_high + s.timer);
          s.expiry_tick = t0_high + s.timer;
          if (expiring_at.exists(s.expiry_tick))
            expiring_at[s.expiry_tick]++;
          else
            expiring_at[s.expiry_tick] = 1;
        end
        filling = s;
      end else begin
        s = filling;
      end
      if (s.data.size() % 4 == 0) begin
        chunks_held++;
        if (chunks_held > chunks_peak)
          chunks_peak = chunks_held;
      end
      s.data.push_back(data);
      if (last) begin
        s.beats = s.data.size();
        s.last_bytes = int'(bytes);
        s.last_cycle = cycle;
        s.state = SDU_WAITING;
        s.chunk_of = new[s.chunks()];
        foreach (s.chunk_of[i])
          s.chunk_of[i] = -1;
        waiting.push_back(s);
        filling = null;
      end else if (bytes != 0) begin
        fail("bench: byte count below 16 on a beat that is not last");
      end
      return s;
    endfunction

    function pdcp_sdu handle_issued(int handle);
      pdcp_sdu s;
      int slice;
      int phase;
      int latency;
      if (waiting.size() == 0) begin
        fail($sformatf("handle %03h issued with no complete SDU waiting for one", handle));
        return null;
      end
      s = waiting.pop_front();
      latency = int'(cycle - s.last_cycle);
      if (latency < 1 || latency > HANDLE_LATENCY_LIMIT)
        fail($sformatf("handle %03h of SDU %0d issued %0d cycles after its last beat", handle, s.serial, latency));
      slice = handle >> 8;
      if (slice >= num_slices)
        fail($sformatf("handle %03h names slice %0d of %0d", handle, slice, num_slices));
      if (by_handle[handle] != null)
        fail($sformatf("handle %03h issued to SDU %0d while %s still holds it", handle, s.serial,
                       by_handle[handle].name()));
      if (handle_taken_cycle[handle] >= 0 && s.first_cycle <= handle_taken_cycle[handle])
        fail($sformatf("handle %03h given to SDU %0d whose first beat (cycle %0d) was not after the handle came back (cycle %0d)",
                       handle, s.serial, s.first_cycle, handle_taken_cycle[handle]));
      phase = int'((s.first_cycle + slice) % 4);
      if (start_phase < 0)
        start_phase = phase;
      else if (phase != start_phase)
        fail($sformatf("SDU %0d started in cycle %0d on slice %0d, not at the slice's phase 0 (reference %0d, got %0d)",
                       s.serial, s.first_cycle, slice, start_phase, phase));
      s.handle = handle;
      s.slice = slice % MAX_SLICES;
      s.issue_cycle = cycle;
      s.state = SDU_LIVE;
      s.expiry_mark[0] = notice_marks[0][s.slice];
      s.expiry_mark[1] = notice_marks[1][s.slice];
      by_handle[handle] = s;
      held_count++;
      held_in_slice[s.slice]++;
      slice_chunks[s.slice] += s.chunks();
      if (slice_chunks[s.slice] > slice_chunks_peak)
        slice_chunks_peak = slice_chunks[s.slice];
      check_slice_chunks(s.slice);
      if (s.timer != 0 && s.timer_known) begin
        if (slice_expiring.exists(s.expiry_tick * MAX_SLICES + s.slice))
          slice_expiring[s.expiry_tick * MAX_SLICES + s.slice]++;
        else
          slice_expiring[s.expiry_tick * MAX_SLICES + s.slice] = 1;
      end
      if (s.timer != 0) begin
        timed_in_slice[s.slice]++;
        if (timed_in_slice[s.slice] > timed_peak[s.slice])
          timed_peak[s.slice] = timed_in_slice[s.slice];
      end
      sdus_in++;
      return s;
    endfunction

    // A slice holds 256 chunks, so the SDUs that can't have started their release must fit in them.
    function void check_slice_chunks(int slice);
      pdcp_sdu s;
      int held_chunks;
      held_chunks = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        s = by_handle[slice * ENTRIES + entry];
        if (s != null && !release_possible(s))
          held_chunks += s.chunks();
      end
      if (held_chunks > CHUNKS)
        fail($sformatf("slice %0d holds live SDUs of %0d chunks, more than its %0d", slice, held_chunks, CHUNKS));
    endfunction

    function bit release_possible(pdcp_sdu s);
      bit pending;
      pending = 0;
      for (int leg = 0; leg < 2; leg++)
        if (s.serve[leg] && !s.reported[leg])
          pending = 1;
      return !pending || expiry_possible(s, cycle);
    endfunction

    // Check the handle deadline once a cycle
    function void check_handle_deadline();
      if (waiting.size() != 0 && cycle == waiting[0].last_cycle + HANDLE_LATENCY_LIMIT + 1)
        fail($sformatf("no handle for SDU %0d within %0d cycles of its last beat", waiting[0].serial,
                       HANDLE_LATENCY_LIMIT));
    endfunction

    // ------------------------------------------------------------------
    // Reports, notices and frees

    function pdcp_sdu held(int handle);
      if (handle < 0 || handle >= HANDLES)
        return null;
      return by_handle[handle];
    endfunction

    function bit report(int leg, int handle, int status);
      pdcp_sdu s;
      int other;
      s = held(handle);
      other = 1 - leg;
      if (s == null || s.issue_cycle >= cycle || !s.serve[leg] || s.reported[leg]
          || (status != STATUS_DELIVERED && status != STATUS_DROPPED)) begin
        dropped_reports[leg]++;
        return 0;
      end
      if (s.owed_delivery[leg] > s.notices[leg] || (s.timer != 0 && s.notices[leg] == 0 && expiry_possible(s, cycle)))
        notice_marks[leg][s.slice]++;
      s.reported[leg] = 1;
      s.status[leg] = status;
      s.report_cycle[leg] = cycle;
      // A delivery owes the other leg a notice only while the SDU is live, not once its expiry has
      // surely started the release.
      if (status == STATUS_DELIVERED && s.serve[other] && !s.reported[other] && !expiry_certain(s, cycle)) begin
        s.owed_delivery[other]++;
        if (s.owed_delivery[other] == 1) begin
          s.delivery_event[other] = cycle;
          s.delivery_mark[other] = notice_marks[other][s.slice];
        end
      end
      // Both legs reporting in one cycle owe no notice.
      if (s.reported[other] && s.report_cycle[other] == cycle && s.status[other] == STATUS_DELIVERED
          && s.owed_delivery[leg] > 0)
        s.owed_delivery[leg]--;
      return 1;
    endfunction

    function pdcp_sdu notice(int leg, int handle);
      pdcp_sdu s;
      int allowed;
      s = held(handle);
      if (s == null) begin
        fail($sformatf("leg %s notice for handle %03h, which no SDU holds", leg ? "B" : "A", handle));
        return null;
      end
      if (!s.serve[leg]) begin
        fail($sformatf("leg %s notice for %s, which the leg does not serve", leg ? "B" : "A", s.name()));
        return s;
      end
      notice_marks[leg][s.slice]++;
      if (s.reported[leg] && cycle > s.report_cycle[leg] + NOTICE_CANCEL_SLACK)
        fail($sformatf("leg %s notice for %s %0d cycles after the leg reported it", leg ? "B" : "A",
                       s.name(), cycle - s.report_cycle[leg]));
      allowed = s.owed_delivery[leg] + (expiry_possible(s, cycle) ? 1 : 0);
      s.notices[leg]++;
      if (s.notices[leg] > allowed)
        fail($sformatf("leg %s notice %0d for %s, but %0d owed (delivery %0d, timer %0d, expiry from cycle %0d)",
                       leg ? "B" : "A", s.notices[leg], s.name(), allowed, s.owed_delivery[leg], s.timer,
                       s.timer_known ? release_earliest(s) : -1));
      return s;
    endfunction

    // Latest cycle for a notice owed since the given cycle, counting a poll round
    // for each notice of the same slice and leg sent or cancelled since the mark
    function longint notice_deadline(int leg, pdcp_sdu s, longint since, longint mark);
      return since + NOTICE_LATENCY + longint'(num_slices) * (notice_marks[leg][s.slice] - mark);
    endfunction

    // Check that notices owed for deliveries and expiries have come
    function void check_expiry_notices();
      pdcp_sdu s;
      longint deadline;
      for (int h = 0; h < HANDLES; h++) begin
        s = by_handle[h];
        if (s == null)
          continue;
        for (int leg = 0; leg < 2; leg++) begin
          if (s.owed_delivery[leg] == 0 || s.notices[leg] != 0)
            continue;
          deadline = notice_deadline(leg, s, s.delivery_event[leg], s.delivery_mark[leg]);
          if (cycle > deadline && (!s.reported[leg] || s.report_cycle[leg] > deadline)) begin
            fail($sformatf("leg %s has no notice for %s by cycle %0d, though the other leg reported it delivered in cycle %0d",
                           leg ? "B" : "A", s.name(), deadline, s.delivery_event[leg]));
            s.notices[leg] = 1;
          end
        end
        if (s.timer == 0 || !s.timer_known)
          continue;
        // Count the notices from a little before the earliest release on
        if (cycle + 16 < release_earliest(s)) begin
          s.expiry_mark[0] = notice_marks[0][s.slice];
          s.expiry_mark[1] = notice_marks[1][s.slice];
          continue;
        end
        for (int leg = 0; leg < 2; leg++) begin
          deadline = notice_deadline(leg, s, release_deadline(s), s.expiry_mark[leg]);
          if (cycle > deadline && s.serve[leg] && s.notices[leg] == 0
              && (!s.reported[leg] || s.report_cycle[leg] > deadline)) begin
            fail($sformatf("leg %s has no notice for %s by cycle %0d, whose timer of %0d ticks ran out by cycle %0d",
                           leg ? "B" : "A", s.name(), deadline, s.timer, release_deadline(s)));
            s.notices[leg] = 1;
          end
        end
      end
    endfunction

    function pdcp_sdu freed_handle(int handle, int cause);
      pdcp_sdu s;
      longint last_report;
      int report_cause;
      bit expiry_can;
      bit reports_can;
      s = held(handle);
      if (s == null) begin
        fail($sformatf("free port returned handle %03h, which no SDU holds", handle));
        return null;
      end
      last_report = s.issue_cycle;
      report_cause = CAUSE_DROPPED;
      for (int leg = 0; leg < 2; leg++)
        if (s.serve[leg]) begin
          if (!s.reported[leg] || s.report_cycle[leg] >= cycle)
            fail($sformatf("%s returned before leg %s reported it", s.name(), leg ? "B" : "A"));
          else if (s.report_cycle[leg] > last_report)
            last_report = s.report_cycle[leg];
          if (s.reported[leg] && s.status[leg] == STATUS_DELIVERED)
            report_cause = CAUSE_DELIVERED;
        end
      expiry_can = s.timer != 0 && (!s.timer_known || release_earliest(s) <= last_report + REPORT_LATENCY_LIMIT);
      reports_can = s.timer == 0 || !s.timer_known || (!expired_on_issue(s) && last_report + 1 <= release_deadline(s));
      if (!((cause == CAUSE_EXPIRED && expiry_can) || (cause == report_cause && reports_can)))
        fail($sformatf("%s returned with cause %0d; allowed: %s%s (timer %0d, last report cycle %0d, expiry window %0d to %0d)",
                       s.name(), cause, expiry_can ? "expired " : "", reports_can ? (report_cause == 0 ? "delivered" : "dropped") : "",
                       s.timer, last_report, s.timer_known ? release_earliest(s) : -1,
                       s.timer_known ? release_deadline(s) : -1));
      if (cause >= 0 && cause < 3)
        freed[cause]++;
      else
        fail($sformatf("free port cause %0d for %s", cause, s.name()));
      if (cause == CAUSE_EXPIRED)
        released_by_expiry++;
      else
        released_by_reports++;
      s.state = SDU_RETURNED;
      s.return_cycle = cycle;
      s.return_cause = cause;
      by_handle[handle] = null;
      handle_taken_cycle[handle] = cycle;
      held_count--;
      chunks_held -= s.chunks();
      slice_chunks[s.slice] -= s.chunks();
      held_in_slice[s.slice]--;
      if (s.timer != 0)
        timed_in_slice[s.slice]--;
      foreach (s.chunk_of[i])
        if (s.chunk_of[i] >= 0 && chunk_owner[s.slice][s.chunk_of[i]] == s)
          chunk_owner[s.slice][s.chunk_of[i]] = null;
      return s;
    endfunction

    // ------------------------------------------------------------------
    // Read legs

    function int credits_held(int leg);
      return int'(credits_given[leg] - beats_spent[leg]);
    endfunction

    function void credit(int leg);
      if (credits_held(leg) >= CREDIT_LIMIT)
        fail($sformatf("bench: leg %s credit pulse beyond %0d", leg ? "B" : "A", CREDIT_LIMIT));
      else
        credits_given[leg]++;
    endfunction

    // A chunk is known to belong to another SDU only while that SDU can't have started its release.
    function bit owned_elsewhere(pdcp_sdu s, int chunk);
      pdcp_sdu owner;
      owner = chunk_owner[s.slice][chunk];
      if (owner == null || owner == s || owner.state != SDU_LIVE)
        return 0;
      if (owner.reported[0] || owner.reported[1])
        return 0;
      return !expiry_possible(owner, cycle);
    endfunction

    function void learn_chunk(pdcp_sdu s, int index, int chunk, int leg);
      if (index >= s.chunks())
        return;
      if (s.chunk_of[index] < 0) begin
        if (owned_elsewhere(s, chunk))
          fail($sformatf("leg %s token names chunk %0d of slice %0d for %s, but %s owns it", leg ? "B" : "A",
                         chunk, s.slice, s.name(), chunk_owner[s.slice][chunk].name()));
        foreach (s.chunk_of[i])
          if (s.chunk_of[i] == chunk)
            fail($sformatf("leg %s token names chunk %0d twice in %s (index %0d and %0d)", leg ? "B" : "A",
                           chunk, s.name(), i, index));
        s.chunk_of[index] = chunk;
        chunk_owner[s.slice][chunk] = s;
      end else if (s.chunk_of[index] != chunk) begin
        fail($sformatf("leg %s token names chunk %0d for chunk %0d of %s, earlier tokens named %0d",
                       leg ? "B" : "A", chunk, index, s.name(), s.chunk_of[index]));
      end
    endfunction

    function int find_chunk(pdcp_sdu s, int chunk);
      foreach (s.chunk_of[i])
        if (s.chunk_of[i] == chunk)
          return i;
      return -1;
    endfunction

    function pdcp_burst request(int leg, logic [31:0] word);
      pdcp_burst b;
      pdcp_sdu s;
      int index;
      b = new();
      b.leg = leg;
      b.word = word;
      b.handle = int'(word[31:21]);
      b.head = word[20];
      b.chunk = int'(word[19:12]);
      b.start_beat = int'(word[11:10]);
      b.beats = int'(word[9:0]);
      b.taken_cycle = cycle;
      b.idle_request = bursts[leg].size() == 0 && last_burst_end[leg] < cycle && credits_held(leg) >= 5;
      b.next_index = -1;
      b.phase = -1;
      if ((b.handle >> 8) < num_slices)
        s = held(b.handle);
      if (s != null && s.issue_cycle >= cycle)
        s = null;
      b.sdu = s;
      if (s != null)
        b.phase = int'((cycle - leave_cycle + s.slice) % 4);
      if (s == null)
        b.must_error = 1;
      else if (!s.serve[leg])
        b.must_error = 1;
      else if (s.reported[leg]) begin
        if (s.report_cycle[leg] + NOTICE_CANCEL_SLACK <= cycle)
          b.must_error = 1;
        else
          fail($sformatf("bench: leg %s read of %s right after its own report", leg ? "B" : "A", s.name()));
      end else if (!b.head && b.beats == 0)
        b.must_error = 1;
      else if (expiry_certain(s, cycle))
        b.must_error = 1;
      else if (!b.head) begin
        index = find_chunk(s, b.chunk);
        if (index >= 0) begin
          b.first_index = index * 4 + b.start_beat;
          // A token past the last beat, inside the last chunk, gets an error beat
          if (b.first_index >= s.beats)
            b.must_error = 1;
        end else if (owned_elsewhere(s, b.chunk) || chunk_known_free[s.slice][b.chunk])
          b.must_error = 1;
        else
          fail($sformatf("bench: leg %s token chunk %0d of unknown owner for %s", leg ? "B" : "A", b.chunk,
                         s.name()));
      end else begin
        b.first_index = 0;
      end
      if (s != null && !b.must_error) begin
        b.may_error = expiry_possible(s, cycle + READ_LATENCY_LIMIT);
        b.last_index = b.first_index + b.beats - 1;
        if (b.last_index > s.beats - 1)
          b.last_index = s.beats - 1;
        b.next_index = b.first_index;
        b.header_done = !b.head;
      end
      bursts[leg].push_back(b);
      return b;
    endfunction

    function bit data_matches(pdcp_sdu s, int index, logic [127:0] data);
      int valid_bytes;
      valid_bytes = 16;
      if (index == s.beats - 1 && s.last_bytes != 0)
        valid_bytes = s.last_bytes;
      for (int i = 0; i < valid_bytes; i++)
        if (data[8*i +: 8] !== s.data[index][8*i +: 8])
          return 0;
      return 1;
    endfunction

    function void record_latency(pdcp_burst b, int latency);
      int head;
      int start;
      int slice;
      if (latency > latency_max)
        latency_max = latency;
      if (b.sdu == null || b.must_error || b.phase < 0)
        return;
      head = b.head;
      start = b.head ? 0 : b.start_beat;
      slice = b.sdu.slice;
      if (latency_min_table[b.leg][b.phase][head][start][slice] < 0
          || latency < latency_min_table[b.leg][b.phase][head][start][slice])
        latency_min_table[b.leg][b.phase][head][start][slice] = latency;
      if (latency > latency_max_table[b.leg][b.phase][head][start][slice])
        latency_max_table[b.leg][b.phase][head][start][slice] = latency;
    endfunction

    function void note_credit_level(int leg);
      if (credits_held(leg) < GAP_CREDIT_FLOOR)
        low_credit_cycle[leg] = cycle;
    endfunction

    // Check one beat on a leg, returning the burst at its last beat
    function pdcp_burst beat(int leg, logic [127:0] data, int kind, bit last, bit end_flag, int bytes,
                             int token);
      pdcp_burst b;
      pdcp_sdu s;
      string who;
      int latency;
      int index;
      int expected_bytes;
      bit expected_last;
      bit error_allowed;
      logic [127:0] header;
      who = leg ? "B" : "A";
      beats_spent[leg]++;
      if (beats_spent[leg] > credits_given[leg])
        fail($sformatf("leg %s beat without a credit (%0d beats, %0d credits)", who, beats_spent[leg],
                       credits_given[leg]));
      if (bursts[leg].size() == 0) begin
        fail($sformatf("leg %s beat with no burst requested (kind %0d)", who, kind));
        return null;
      end
      b = bursts[leg][0];
      s = b.sdu;
      if (!b.started) begin
        b.started = 1;
        b.first_cycle = cycle;
        latency = int'(cycle - b.taken_cycle);
        if (b.idle_request) begin
          record_latency(b, latency);
          if (latency > READ_LATENCY_LIMIT)
            fail($sformatf("leg %s read of handle %03h took %0d cycles to its first beat on an idle leg",
                           who, b.handle, latency));
        end
      end else if (cycle != b.previous_cycle + 1 && kind != KIND_ERROR && low_credit_cycle[leg] < b.previous_cycle)
        fail($sformatf("leg %s burst of handle %03h paused %0d cycles with %0d credits held", who, b.handle,
                       cycle - b.previous_cycle - 1, credits_held(leg)));
      b.previous_cycle = cycle;
      b.delivered++;

      if (kind == KIND_ERROR) begin
        error_beats[leg]++;
        error_beats_total++;
        if (!(last && end_flag && data == 0))
          fail($sformatf("leg %s error beat for handle %03h with last %0b, end %0b, data %032h", who, b.handle,
                         last, end_flag, data));
        if (bytes != 0)
          fail($sformatf("leg %s error beat for handle %03h with byte count %0d", who, b.handle, bytes));
        error_allowed = b.must_error || b.may_error || (s != null && expiry_possible(s, cycle));
        if (!error_allowed)
          fail($sformatf("leg %s error beat for handle %03h (%s) where data was due", who, b.handle,
                         s == null ? "not held" : s.name()));
        b.errored = 1;
        b.complete = 1;
      end else if (b.must_error) begin
        fail($sformatf("leg %s beat of kind %0d for handle %03h where an error beat was due", who, kind,
                       b.handle));
        b.complete = last;
      end else if (!b.header_done) begin
        header = '0;
        header[47:0] = s.desc;
        header[58:48] = 11'(s.handle);
        if (kind != KIND_HEADER)
          fail($sformatf("leg %s first beat of a head burst of %s has kind %0d", who, s.name(), kind));
        if (data !== header)
          fail($sformatf("leg %s header of %s is %032h, expected %032h", who, s.name(), data, header));
        if (bytes != 0 || end_flag)
          fail($sformatf("leg %s header of %s with bytes %0d, end %0b", who, s.name(), bytes, end_flag));
        expected_last = b.beats == 0;
        if (last != expected_last)
          fail($sformatf("leg %s header of %s with last %0b", who, s.name(), last));
        b.header_done = 1;
        if (last) begin
          b.complete = 1;
          b.token_chunk = token >> 2;
          b.token_beat = token & 3;
          if (b.token_beat != 0)
            fail($sformatf("leg %s token after the header of %s names beat %0d", who, s.name(), b.token_beat));
          learn_chunk(s, 0, b.token_chunk, leg);
        end
      end else begin
        index = b.next_index;
        if (index >= s.beats) begin
          fail($sformatf("leg %s beat past the end of %s", who, s.name()));
          b.complete = last;
        end else begin
          expected_bytes = (index == s.beats - 1) ? s.last_bytes : 0;
          expected_last = index == b.last_index;
          if (kind != KIND_DATA)
            fail($sformatf("leg %s beat %0d of %s has kind %0d", who, index, s.name(), kind));
          if (!data_matches(s, index, data))
            fail($sformatf("leg %s beat %0d of %s is %032h, expected %032h", who, index, s.name(), data,
                           s.data[index]));
          if (bytes != expected_bytes)
            fail($sformatf("leg %s beat %0d of %s has %0d bytes, expected %0d", who, index, s.name(), bytes,
                           expected_bytes));
          if (end_flag != (index == s.beats - 1))
            fail($sformatf("leg %s beat %0d of %s (of %0d) has end %0b", who, index, s.name(), s.beats, end_flag));
          if (last != expected_last)
            fail($sformatf("leg %s beat %0d of %s has last %0b (burst %0d to %0d)", who, index, s.name(), last,
                           b.first_index, b.last_index));
          b.next_index = index + 1;
          if (last) begin
            b.complete = 1;
            b.ended = end_flag;
            b.token_chunk = token >> 2;
            b.token_beat = token & 3;
            if (!end_flag) begin
              if (b.token_beat != (index + 1) % 4)
                fail($sformatf("leg %s token after beat %0d of %s names beat %0d", who, index, s.name(),
                               b.token_beat));
              learn_chunk(s, (index + 1) / 4, b.token_chunk, leg);
            end
          end
        end
      end
      if (last && !b.complete)
        b.complete = 1;
      if (b.complete) begin
        void'(bursts[leg].pop_front());
        last_burst_end[leg] = cycle;
        burst_beats[leg] += b.delivered;
        burst_cycles[leg] += cycle - b.first_cycle + 1;
        return b;
      end
      return null;
    endfunction

    // ------------------------------------------------------------------
    // Figures

    function int latency_spread();
      int spread;
      int low;
      int high;
      spread = 0;
      for (int leg = 0; leg < 2; leg++)
        for (int p = 0; p < 4; p++)
          for (int head = 0; head < 2; head++)
            for (int b = 0; b < 4; b++) begin
              low = -1;
              high = -1;
              for (int s = 0; s < MAX_SLICES; s++) begin
                if (latency_min_table[leg][p][head][b][s] < 0)
                  continue;
                if (low < 0 || latency_min_table[leg][p][head][b][s] < low)
                  low = latency_min_table[leg][p][head][b][s];
                if (latency_max_table[leg][p][head][b][s] > high)
                  high = latency_max_table[leg][p][head][b][s];
              end
              if (low >= 0 && high - low > spread)
                spread = high - low;
            end
      return spread;
    endfunction

    // ------------------------------------------------------------------
    // Register expectations

    function bit register_value(logic [11:0] address, output logic [31:0] value);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      value = '0;
      if (word == ADDR_ID)
        value = ID_BASE | {16'd0, ID_REVISION, 8'd0} | 32'(num_slices);
      else if (word == ADDR_TICK_PERIOD)
        value = tick_period;
      else if (word >= ADDR_BEARER && word < ADDR_BEARER + 12'h080)
        value = bearer_value[(word - ADDR_BEARER) >> 2];
      else if (word == ADDR_TICK_NOW || (word >= ADDR_SDUS_IN && word <= ADDR_NOTICES_B))
        return 0;
      return 1;
    endfunction

    function longint counter_value(logic [11:0] address);
      case ({address[11:2], 2'b00})
        ADDR_SDUS_IN: return sdus_in;
        ADDR_FREED_DELIVERED: return freed[0];
        ADDR_FREED_DROPPED: return freed[1];
        ADDR_FREED_EXPIRED: return freed[2];
        ADDR_DROPPED_REPORTS_A: return dropped_reports[0];
        ADDR_DROPPED_REPORTS_B: return dropped_reports[1];
        ADDR_ERROR_BEATS_A: return error_beats[0];
        ADDR_ERROR_BEATS_B: return error_beats[1];
        ADDR_NOTICES_A: return notices_sent[0];
        ADDR_NOTICES_B: return notices_sent[1];
        default: return -1;
      endcase
    endfunction

    // Count the notices on the leg ports in one cycle, as NOTICES_A and NOTICES_B do
    function void notice_cycle(bit notice_a, bit notice_b);
      notices_sent[0] += notice_a;
      notices_sent[1] += notice_b;
      if (notice_a && notice_b)
        notice_pairs++;
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word == ADDR_TICK_PERIOD) begin
        tick_period = apply_strobes(tick_period, data, strobes) & TICK_PERIOD_MASK;
        tick_lost();
      end else if (word >= ADDR_BEARER && word < ADDR_BEARER + 12'h080)
        bearer_write(int'((word - ADDR_BEARER) >> 2), data, strobes);
    endfunction
  endclass

endpackage
