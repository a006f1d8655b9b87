// PDCP, leg and AXI4-Lite agents

package pdcp_agent_pkg;
  import pdcp_ref_pkg::*;

  // ====================================================================
  // PDCP ingress

  class pdcp_item;
    int bytes;
    int bearer;
    logic [28:0] opaque;
    int length_field = -1;
    int gap_beat = -1;
    int gap_cycles;
    longint not_before;
    pdcp_plan plan;
    pdcp_sdu sdu;
  endclass

  class pdcp_source;
    pdcp_ref_model model;
    pdcp_random rng;
    pdcp_item items[$];
    pdcp_item current;
    bit sending;
    int beat_index;
    int beats_total;
    int gap_left;
    bit gap_done;
    bit hold;

    bit valid;
    logic [127:0] data;
    logic [47:0] desc;
    bit last;
    logic [3:0] bytes;
    longint offer_cycle;
    longint previous_taken;

    // figure window
    bit measure;
    longint offered_cycles;
    longint taken_beats;
    int items_sent;

    function new(pdcp_ref_model model_handle, pdcp_random random_handle);
      model = model_handle;
      rng = random_handle;
    endfunction

    function bit busy();
      return sending || items.size() != 0;
    endfunction

    function void abort();
      current = null;
      sending = 0;
      items.delete();
      valid = 0;
      gap_left = 0;
    endfunction

    // Decide what to offer in this cycle.
    function void drive();
      logic [13:0] length;
      pdcp_item item;
      if (!valid && !hold) begin
        if (!sending && items.size() != 0 && items[0].not_before <= model.cycle) begin
          current = items.pop_front();
          sending = 1;
          beat_index = 0;
          beats_total = (current.bytes + 15) / 16;
          gap_done = 0;
          gap_left = 0;
        end
        if (sending) begin
          item = current;
          if (beat_index == item.gap_beat && !gap_done) begin
            gap_left = item.gap_cycles;
            gap_done = 1;
          end
          if (gap_left > 0) begin
            gap_left--;
          end else begin
            valid = 1;
            offer_cycle = model.cycle;
            data = rng.beat();
            last = beat_index == beats_total - 1;
            bytes = last ? 4'(item.bytes % 16) : 4'd0;
            if (beat_index == 0) begin
              length = (item.length_field >= 0) ? 14'(item.length_field) : 14'(item.bytes);
              desc = {item.opaque, length, 5'(item.bearer)};
            end else begin
              desc = 48'(rng.next());
            end
          end
        end
      end
      if (!valid) begin
        data = rng.beat();
        desc = 48'(rng.next());
        last = rng.chance(50);
        bytes = 4'(rng.range(0, 15));
      end
      if (measure && valid)
        offered_cycles++;
    endfunction

    // The offered beat was taken in this cycle.
    function void taken();
      pdcp_sdu s;
      int allowed_wait;
      if (beat_index % 4 != 0) begin
        allowed_wait = (offer_cycle == previous_taken + 1) ? 0 : 3;
        if (model.cycle > offer_cycle + allowed_wait)
          model.fail($sformatf("ingress took beat %0d of an SDU %0d cycles after it was offered (at most %0d)",
                               beat_index, model.cycle - offer_cycle, allowed_wait));
      end
      s = model.ingress_beat(data, desc, last, bytes, current.plan);
      if (beat_index == 0)
        current.sdu = s;
      previous_taken = model.cycle;
      if (measure)
        taken_beats++;
      valid = 0;
      beat_index++;
      if (last) begin
        current = null;
        sending = 0;
        items_sent++;
      end
    endfunction
  endclass

  // ====================================================================
  // Read leg

  class pdcp_request;
    logic [31:0] word;
    longint at;
    pdcp_burst burst;
  endclass

  class pdcp_report;
    int handle;
    int status;
    longint at;
    pdcp_sdu sdu;
  endclass

  class pdcp_reading;
    pdcp_sdu sdu;
    int next;
    bit started;
    bit busy;
    bit stop;
  endclass

  class pdcp_leg;
    int leg;
    pdcp_ref_model model;
    pdcp_random rng;
    bit enabled = 1;
    bit hold;
    int max_outstanding = 3;

    // request port
    pdcp_request manual[$];
    // Offers are tracked with flags rather than by testing handles for null,
    // because one simulator's optimizer was seen to read a stale handle member.
    pdcp_request offer;
    bit offering;
    pdcp_reading reads[$];
    int reads_pointer;
    pdcp_burst last_taken;

    // reports
    pdcp_report reports[$];
    pdcp_report report_offer;
    bit reporting;
    bit echo_reports;
    longint reports_offered_cycles;
    longint reports_taken;
    longint last_report_cycle = -1;

    // credits
    int buffer = 64;
    int drain_every = 1;
    int occupancy;
    int drain_count;
    int grant_owed;
    bit credits_on;

    // port values for this cycle
    bit req_valid;
    logic [31:0] req;
    bit ack_valid;
    logic [15:0] ack;
    bit credit_pulse;

    function new(int leg_index, pdcp_ref_model model_handle, pdcp_random random_handle);
      leg = leg_index;
      model = model_handle;
      rng = random_handle;
    endfunction

    function string name();
      return leg ? "B" : "A";
    endfunction

    function void abort();
      manual.delete();
      offer = null;
      offering = 0;
      reads.delete();
      reports.delete();
      report_offer = null;
      reporting = 0;
      occupancy = 0;
      drain_count = 0;
      grant_owed = 0;
      credits_on = 0;
    endfunction

    function void start_credits();
      credits_on = 1;
      grant_owed = buffer - occupancy;
    endfunction

    function bit idle();
      return !offering && manual.size() == 0 && model.bursts[leg].size() == 0;
    endfunction

    function bit quiet();
      return idle() && reports.size() == 0 && !reporting && reads.size() == 0;
    endfunction

    function pdcp_request queue_request(logic [31:0] word, longint at);
      pdcp_request r;
      r = new();
      r.word = word;
      r.at = at;
      manual.push_back(r);
      return r;
    endfunction

    function void queue_report(int handle, int status, longint at, pdcp_sdu s);
      pdcp_report r;
      r = new();
      r.handle = handle;
      r.status = status;
      r.at = at;
      r.sdu = s;
      if (s != null)
        s.report_queued[leg] = 1;
      // keep the queue in time order
      for (int i = reports.size(); i > 0; i--)
        if (reports[i - 1].at <= at) begin
          reports.insert(i, r);
          return;
        end
      reports.push_front(r);
    endfunction

    function void grow_buffer(int size);
      if (credits_on)
        grant_owed += size - buffer;
      buffer = size;
    endfunction

    function void report_sdu(pdcp_sdu s, int status, int delay);
      if (s.report_queued[leg] || s.state == SDU_VOID)
        return;
      queue_report(s.handle, status, model.cycle + 1 + delay, s);
    endfunction

    // A handle was issued: start this leg's part of the SDU's plan.
    function void issued(pdcp_sdu s);
      pdcp_reading r;
      if (!s.serve[leg] || s.plan == null)
        return;
      case (s.plan.policy[leg])
        POL_READ: begin
          r = new();
          r.sdu = s;
          reads.push_back(r);
        end
        POL_REPORT: report_sdu(s, s.plan.status[leg], s.plan.delay[leg]);
        default: ;
      endcase
    endfunction

    function pdcp_reading find_read(pdcp_sdu s);
      foreach (reads[i])
        if (reads[i].sdu == s)
          return reads[i];
      return null;
    endfunction

    function void drop_read(pdcp_sdu s);
      foreach (reads[i])
        if (reads[i].sdu == s) begin
          reads.delete(i);
          return;
        end
    endfunction

    function void noticed(pdcp_sdu s);
      pdcp_reading r;
      if (s == null || s.plan == null || s.plan.policy[leg] == POL_NONE)
        return;
      r = find_read(s);
      if (r != null) begin
        r.stop = 1;
        if (r.busy)
          return;
        drop_read(s);
      end
      report_sdu(s, STATUS_DROPPED, (s.plan.policy[leg] == POL_NOTICE) ? s.plan.delay[leg] : 0);
    endfunction

    function void burst_done(pdcp_burst b);
      pdcp_reading r;
      if (b.sdu == null)
        return;
      r = find_read(b.sdu);
      if (r == null || !r.busy)
        return;
      r.busy = 0;
      if (b.errored || r.stop) begin
        drop_read(b.sdu);
        report_sdu(b.sdu, STATUS_DROPPED, 0);
      end else begin
        r.next = b.next_index;
        if (b.ended || r.next >= b.sdu.beats) begin
          drop_read(b.sdu);
          report_sdu(b.sdu, b.sdu.plan.status[leg], b.sdu.plan.delay[leg]);
        end
      end
    endfunction

    function pdcp_request next_read();
      pdcp_request q;
      pdcp_reading r;
      pdcp_sdu s;
      int beats;
      int chunk;
      for (int i = 0; i < reads.size(); i++) begin
        r = reads[(reads_pointer + i) % reads.size()];
        if (r.busy || r.stop || r.sdu.state != SDU_LIVE || r.sdu.issue_cycle >= model.cycle)
          continue;
        s = r.sdu;
        q = new();
        q.at = model.cycle;
        if (!r.started) begin
          beats = rng.range(0, s.plan.head_max[leg]);
          q.word = {11'(s.handle), 1'b1, 8'd0, 2'd0, 10'(beats)};
          r.started = 1;
        end else begin
          chunk = s.chunk_of[r.next / 4];
          if (chunk < 0)
            continue;
          beats = rng.range(1, s.plan.cont_max[leg]);
          q.word = {11'(s.handle), 1'b0, 8'(chunk), 2'(r.next % 4), 10'(beats)};
        end
        r.busy = 1;
        reads_pointer = (reads_pointer + i + 1) % reads.size();
        return q;
      end
      return null;
    endfunction

    // Decide what to offer in this cycle.
    function void drive();
      pdcp_request chosen;
      pdcp_report answer;
      if (!offering && !hold) begin
        chosen = null;
        if (manual.size() != 0) begin
          if (manual[0].at <= model.cycle)
            chosen = manual.pop_front();
        end else if (enabled && model.bursts[leg].size() < max_outstanding && reads.size() != 0) begin
          chosen = next_read();
        end
        if (chosen != null) begin
          offer = chosen;
          offering = 1;
        end
      end
      req_valid = offering;
      req = offering ? offer.word : 32'(rng.next());

      if (!reporting && !hold && enabled && reports.size() != 0 && reports[0].at <= model.cycle) begin
        answer = reports.pop_front();
        if (answer.sdu == null || answer.sdu.state != SDU_VOID) begin
          report_offer = answer;
          reporting = 1;
        end
      end
      ack_valid = reporting;
      ack = reporting ? {11'(report_offer.handle), 2'(report_offer.status), 3'b000} : 16'(rng.next());
      if (ack_valid)
        reports_offered_cycles++;

      if (drain_count > 0)
        drain_count--;
      if (drain_count == 0 && occupancy > 0) begin
        occupancy--;
        grant_owed++;
        drain_count = drain_every;
      end
      credit_pulse = credits_on && grant_owed > 0;
    endfunction

    function void request_taken();
      last_taken = model.request(leg, offer.word);
      offer.burst = last_taken;
      offer = null;
      offering = 0;
    endfunction

    function void report_taken();
      pdcp_report echo;
      void'(model.report(leg, report_offer.handle, report_offer.status));
      // Repeat the report as a drop in the next cycle. The leg is no longer pending, so the entry must refuse it.
      if (echo_reports && report_offer.sdu != null) begin
        echo = new();
        echo.handle = report_offer.handle;
        echo.status = STATUS_DROPPED;
        echo.at = model.cycle + 1;
        echo.sdu = null;
        reports.push_front(echo);
      end
      reports_taken++;
      last_report_cycle = model.cycle;
      report_offer = null;
      reporting = 0;
    endfunction

    function void credit_sent();
      model.credit(leg);
      grant_owed--;
    endfunction

    function void beat_received();
      occupancy++;
      if (occupancy > buffer)
        model.fail($sformatf("leg %s buffer of %0d beats overflowed", name(), buffer));
      if (drain_count == 0)
        drain_count = drain_every;
    endfunction
  endclass

  // ====================================================================
  // AXI4-Lite master

  class pdcp_axil_op;
    bit do_write;
    bit do_read;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0] strobes = 4'hF;
    logic [11:0] read_address;
    int data_delay;
    int address_delay;
    bit check = 1;

    bit done;
    bit aborted;
    bit write_taken;
    bit read_taken;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit expected_known;
    logic [31:0] expected;
    longint write_accept = -1;
    longint read_accept = -1;
    longint write_answer = -1;
    longint read_answer = -1;
  endclass

  class pdcp_axil_master;
    pdcp_ref_model model;
    pdcp_random rng;
    pdcp_axil_op ops[$];
    pdcp_axil_op op;
    bit active;
    bit hold;
    int ready_percent = 100;

    bit aw_sent;
    bit w_sent;
    bit ar_sent;
    bit b_got;
    bit r_got;
    int data_wait;
    int address_wait;

    // port values for this cycle
    bit awvalid;
    logic [11:0] awaddr;
    bit wvalid;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    bit bready;
    bit arvalid;
    logic [11:0] araddr;
    bit rready;

    // response tracking
    int writes_open;
    int reads_open;
    bit b_seen;
    bit r_seen;
    longint b_first;
    longint r_first;
    logic [1:0] b_held;
    logic [1:0] r_held;
    logic [31:0] r_data_held;

    // core reset starts, for the SLVERR rule, and the clk_axil cycles that first saw each reset
    longint core_resets[$];
    longint core_resets_seen[$];

    // handshake outputs and offers of the previous clk_axil cycle
    bit awready_before;
    bit arready_before;
    bit awvalid_before;
    bit wvalid_before;

    function new(pdcp_ref_model model_handle, pdcp_random random_handle);
      model = model_handle;
      rng = random_handle;
    endfunction

    function bit busy();
      return active || ops.size() != 0;
    endfunction

    // An AXI4-Lite reset ends the access in flight without a response.
    function void abort();
      if (active) begin
        op.aborted = 1;
        op.done = 1;
      end
      op = null;
      active = 0;
      ops.delete();
      writes_open = 0;
      reads_open = 0;
      b_seen = 0;
      r_seen = 0;
      awready_before = 0;
      arready_before = 0;
      awvalid_before = 0;
      wvalid_before = 0;
    endfunction

    // Require SLVERR once a core reset has acted between acceptance and answer
    function void check_response(string what, longint accept, longint answer, logic [1:0] response,
                                 output bit interrupted);
      longint start;
      longint seen;
      int found;
      found = 0;
      interrupted = 0;
      foreach (core_resets[i])
        if (core_resets[i] > accept - RESET_ACT && core_resets[i] <= answer) begin
          found = 1;
          start = core_resets[i];
          seen = (i < core_resets_seen.size()) ? core_resets_seen[i] : start + 2;
        end
      if (!found) begin
        if (response != 2'b00)
          model.fail($sformatf("AXI4-Lite %s response %0d without a core reset", what, response));
      end else begin
        interrupted = 1;
        // A response that rose on a clk_axil edge after one that sampled the reset low is SLVERR. The
        // bench notes the reset at a clk_axil step that can come before or after that edge, so the rule
        // applies two core cycles later.
        if ((answer >= start + RESET_ACT || answer > seen + 2) && response != 2'b10)
          model.fail($sformatf("AXI4-Lite %s accepted in cycle %0d, answered in cycle %0d after the core reset of cycle %0d, with response %0d instead of SLVERR",
                               what, accept, answer, start, response));
        else if (response != 2'b00 && response != 2'b10)
          model.fail($sformatf("AXI4-Lite %s response %0d", what, response));
      end
    endfunction

    function void drive();
      if (!active && !hold && ops.size() != 0) begin
        op = ops.pop_front();
        active = 1;
        aw_sent = !op.do_write;
        w_sent = !op.do_write;
        ar_sent = !op.do_read;
        b_got = !op.do_write;
        r_got = !op.do_read;
        data_wait = op.data_delay;
        address_wait = op.address_delay;
      end
      awvalid = active && !aw_sent && address_wait == 0;
      wvalid = active && !w_sent && data_wait == 0;
      arvalid = active && !ar_sent;
      awaddr = (active && op.do_write) ? op.write_address : 12'(rng.next());
      wdata = (active && op.do_write) ? op.write_data : 32'(rng.next());
      wstrb = (active && op.do_write) ? op.strobes : 4'(rng.next());
      araddr = (active && op.do_read) ? op.read_address : 12'(rng.next());
      bready = rng.chance(ready_percent);
      rready = rng.chance(ready_percent);
    endfunction

    // Handshakes of this clk_axil cycle, seen with the block's outputs.
    function void exchange(bit awready, bit wready, bit bvalid, logic [1:0] bresp, bit arready, bit rvalid,
                           logic [31:0] rdata, logic [1:0] rresp);
      bit interrupted;
      logic [31:0] expected;
      if (awready != wready)
        model.fail($sformatf("AXI4-Lite awready %0b and wready %0b differ", awready, wready));
      if ((awready && awvalid && !wvalid) || (wready && wvalid && !awvalid))
        model.fail("AXI4-Lite took half of a write");

      // Check the readies cycle by cycle: one access at a time, each ready high for one cycle,
      // and the write readies only after address and data were both offered.
      if (awready && arready)
        model.fail("AXI4-Lite awready and arready high in one cycle");
      if (awready && awready_before)
        model.fail("AXI4-Lite awready high for two cycles");
      if (arready && arready_before)
        model.fail("AXI4-Lite arready high for two cycles");
      if (awready && !(awvalid_before && wvalid_before))
        model.fail("AXI4-Lite awready rose without address and data both offered");
      if ((awready || arready) && (bvalid || rvalid))
        model.fail("AXI4-Lite took an access while a response was pending");
      awready_before = awready;
      arready_before = arready;
      awvalid_before = awvalid;
      wvalid_before = wvalid;

      // response holding
      if (b_seen && !bvalid)
        model.fail("AXI4-Lite bvalid fell before bready");
      if (b_seen && bvalid && bresp != b_held)
        model.fail("AXI4-Lite bresp changed while bvalid was held");
      if (r_seen && !rvalid)
        model.fail("AXI4-Lite rvalid fell before rready");
      if (r_seen && rvalid && (rresp != r_held || rdata != r_data_held))
        model.fail("AXI4-Lite read response changed while rvalid was held");

      // write request
      if (active && awvalid && wvalid && awready && wready) begin
        aw_sent = 1;
        w_sent = 1;
        op.write_taken = 1;
        op.write_accept = model.cycle;
        writes_open++;
        model.register_write(op.write_address, op.write_data, op.strobes);
      end else if (active) begin
        if (!w_sent && data_wait > 0)
          data_wait--;
        if (!aw_sent && address_wait > 0)
          address_wait--;
      end

      // read request, after a write of the same cycle
      if (active && arvalid && arready) begin
        ar_sent = 1;
        op.read_taken = 1;
        op.read_accept = model.cycle;
        reads_open++;
        op.expected_known = model.register_value(op.read_address, expected);
        op.expected = expected;
      end

      // write response
      if (bvalid) begin
        if (!b_seen) begin
          b_first = model.cycle - 1;
          b_held = bresp;
          if (writes_open == 0)
            model.fail("AXI4-Lite write response with no write open");
        end
        b_seen = 1;
        if (bready) begin
          b_seen = 0;
          if (writes_open > 0)
            writes_open--;
          if (active && op.write_taken && !b_got) begin
            b_got = 1;
            op.write_response = bresp;
            op.write_answer = b_first;
            check_response($sformatf("write of %03h", op.write_address), op.write_accept, b_first, bresp,
                           interrupted);
            if (!interrupted && {op.write_address[11:2], 2'b00} >= ADDR_BEARER
                && {op.write_address[11:2], 2'b00} < ADDR_BEARER + 12'h080)
              model.bearer_response(int'((op.write_address - ADDR_BEARER) >> 2), b_first);
          end
        end
      end

      // read response
      if (rvalid) begin
        if (!r_seen) begin
          r_first = model.cycle - 1;
          r_held = rresp;
          r_data_held = rdata;
          if (reads_open == 0)
            model.fail("AXI4-Lite read response with no read open");
        end
        r_seen = 1;
        if (rready) begin
          r_seen = 0;
          if (reads_open > 0)
            reads_open--;
          if (active && op.read_taken && !r_got) begin
            r_got = 1;
            op.read_response = rresp;
            op.read_data = rdata;
            op.read_answer = r_first;
            check_response($sformatf("read of %03h", op.read_address), op.read_accept, r_first, rresp,
                           interrupted);
            if (op.do_write)
              op.expected_known = model.register_value(op.read_address, op.expected);
            if (!interrupted && rresp == 2'b00 && op.check && op.expected_known && rdata !== op.expected)
              model.fail($sformatf("AXI4-Lite read of %03h gave %08h, expected %08h", op.read_address, rdata,
                                   op.expected));
          end
        end
      end

      if (active && aw_sent && w_sent && ar_sent && b_got && r_got) begin
        op.done = 1;
        op = null;
        active = 0;
      end
    endfunction
  endclass

endpackage
