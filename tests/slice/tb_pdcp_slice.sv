// Slice directed testbench

module tb_pdcp_slice;

  localparam logic [2:0] ID = 3'd5;
  localparam logic [2:0] IDLE_ID = 3'd6;
  localparam int LEG_A = 0;
  localparam int LEG_B = 1;

  logic         clk_core = 1'b0;
  logic         rst_core = 1'b1;

  logic         ing_valid = 1'b0;
  logic [2:0]   ing_slice = '0;
  logic [7:0]   ing_entry = '0;
  logic         ing_first = 1'b0;
  logic         ing_last = 1'b0;
  logic [3:0]   ing_bytes = '0;
  logic [127:0] ing_data = '0;
  logic [47:0]  ing_desc = '0;
  logic [9:0]   ing_expiry = '0;
  logic         ing_timed = 1'b0;
  logic [1:0]   ing_legs = '0;
  logic         tick_advance = 1'b0;
  logic [9:0]   tick_now = '0;
  logic [1:0]   frame = '0;

  logic         cmd_valid [2];
  logic [2:0]   cmd_slice [2];
  logic [7:0]   cmd_entry [2];
  logic         cmd_head [2];
  logic         cmd_first [2];
  logic [7:0]   cmd_chunk [2];
  logic [1:0]   cmd_beat [2];
  logic [2:0]   cmd_count [2];
  logic         cmd_final [2];
  logic         ack_valid [2];
  logic [2:0]   ack_slice [2];
  logic [7:0]   ack_entry [2];
  logic         ack_delivered [2];
  logic [2:0]   poll_slice [2];
  logic         a_poll_free = 1'b0;

  logic         out_valid [2];
  logic [127:0] out_data [2];
  logic [1:0]   out_kind [2];
  logic         out_last [2];
  logic         out_end [2];
  logic [3:0]   out_bytes [2];
  logic [9:0]   out_token [2];
  logic         rep_notice [2];
  logic [7:0]   rep_entry [2];
  logic         rep_drop [2];
  logic         a_rep_free;
  logic [7:0]   a_rep_free_entry;
  logic [1:0]   a_rep_free_cause;
  logic [1:0]   a_rep_chunks;
  logic [3:0]   scan_out;

  pdcp_slice dut (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .slice_id         (ID),
    .ing_valid        (ing_valid),
    .ing_slice        (ing_slice),
    .ing_entry        (ing_entry),
    .ing_first        (ing_first),
    .ing_last         (ing_last),
    .ing_bytes        (ing_bytes),
    .ing_data         (ing_data),
    .ing_desc         (ing_desc),
    .ing_expiry       (ing_expiry),
    .ing_timed        (ing_timed),
    .ing_legs         (ing_legs),
    .tick_advance     (tick_advance),
    .tick_now         (tick_now),
    .frame            (frame),
    .a_cmd_valid      (cmd_valid[0]),
    .a_cmd_slice      (cmd_slice[0]),
    .a_cmd_entry      (cmd_entry[0]),
    .a_cmd_head       (cmd_head[0]),
    .a_cmd_first      (cmd_first[0]),
    .a_cmd_chunk      (cmd_chunk[0]),
    .a_cmd_beat       (cmd_beat[0]),
    .a_cmd_count      (cmd_count[0]),
    .a_cmd_final      (cmd_final[0]),
    .a_ack_valid      (ack_valid[0]),
    .a_ack_slice      (ack_slice[0]),
    .a_ack_entry      (ack_entry[0]),
    .a_ack_delivered  (ack_delivered[0]),
    .a_poll_slice     (poll_slice[0]),
    .a_poll_free      (a_poll_free),
    .b_cmd_valid      (cmd_valid[1]),
    .b_cmd_slice      (cmd_slice[1]),
    .b_cmd_entry      (cmd_entry[1]),
    .b_cmd_head       (cmd_head[1]),
    .b_cmd_first      (cmd_first[1]),
    .b_cmd_chunk      (cmd_chunk[1]),
    .b_cmd_beat       (cmd_beat[1]),
    .b_cmd_count      (cmd_count[1]),
    .b_cmd_final      (cmd_final[1]),
    .b_ack_valid      (ack_valid[1]),
    .b_ack_slice      (ack_slice[1]),
    .b_ack_entry      (ack_entry[1]),
    .b_ack_delivered  (ack_delivered[1]),
    .b_poll_slice     (poll_slice[1]),
    .a_out_valid      (out_valid[0]),
    .a_out_data       (out_data[0]),
    .a_out_kind       (out_kind[0]),
    .a_out_last       (out_last[0]),
    .a_out_end        (out_end[0]),
    .a_out_bytes      (out_bytes[0]),
    .a_out_token      (out_token[0]),
    .a_rep_notice     (rep_notice[0]),
    .a_rep_entry      (rep_entry[0]),
    .a_rep_drop       (rep_drop[0]),
    .a_rep_free       (a_rep_free),
    .a_rep_free_entry (a_rep_free_entry),
    .a_rep_free_cause (a_rep_free_cause),
    .a_rep_chunks     (a_rep_chunks),
    .b_out_valid      (out_valid[1]),
    .b_out_data       (out_data[1]),
    .b_out_kind       (out_kind[1]),
    .b_out_last       (out_last[1]),
    .b_out_end        (out_end[1]),
    .b_out_bytes      (out_bytes[1]),
    .b_out_token      (out_token[1]),
    .b_rep_notice     (rep_notice[1]),
    .b_rep_entry      (rep_entry[1]),
    .b_rep_drop       (rep_drop[1]),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  always #5 clk_core = ~clk_core;

  // Free-running frame and cycle count
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    frame <= frame + 2'd1;
  end

  // Everything is driven and sampled at the falling edge
  task automatic step();
    @(negedge clk_core);
  endtask

  // Phase of the cycle in which the slice's input flops hold what is driven now
  function automatic logic [1:0] arrival_phase();
    return frame + ID[1:0];
  endfunction

  task automatic wait_arrival(input logic [1:0] phase);
    while (arrival_phase() != phase) begin
      step();
    end
  endtask

  int errors = 0;
  int checks = 0;

  task automatic check(input logic ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0d: %s", cycle, what);
    end
  endtask

  // Beat patterns
  function automatic logic [127:0] pattern(input logic [7:0] entry, input int beat);
    return {4{entry, 8'(beat), ~entry, 8'(beat * 7)}};
  endfunction

  // Monitor the westbound buses
  typedef struct packed {
    logic [1:0]   kind;
    logic [127:0] data;
    logic         last;
    logic         sdu_end;
    logic [3:0]   bytes;
    logic [9:0]   token;
  } beat_t;

  beat_t beats [2][$];
  int    beat_cycle [2][$];
  logic [7:0] notices [2][$];
  logic [9:0] freed [$];
  int    chunks_freed = 0;
  int    drops [2] = '{0, 0};

  always @(negedge clk_core) begin
    if (!rst_core) begin
      check(!$isunknown({out_valid[0], out_kind[0], out_last[0], out_end[0], rep_notice[0], rep_drop[0],
                         out_valid[1], out_kind[1], out_last[1], out_end[1], rep_notice[1], rep_drop[1],
                         a_rep_free, a_rep_chunks, scan_out}), "control output unknown");
    end
    for (int leg = 0; leg < 2; leg++) begin
      if (out_valid[leg]) begin
        beats[leg].push_back({out_kind[leg], out_data[leg], out_last[leg], out_end[leg], out_bytes[leg], out_token[leg]});
        beat_cycle[leg].push_back(cycle);
      end else if (!rst_core) begin
        check(out_data[leg] == '0 && out_kind[leg] == '0 && !out_last[leg] && !out_end[leg]
              && out_bytes[leg] == '0 && out_token[leg] == '0, "idle westbound bus not zero");
      end
      if (rep_notice[leg]) begin
        notices[leg].push_back(rep_entry[leg]);
      end else if (!rst_core) begin
        check(rep_entry[leg] == '0, "notice entry not zero when idle");
      end
      if (rep_drop[leg] && !rst_core) begin
        drops[leg]++;
      end
    end
    if (a_rep_free) begin
      freed.push_back({a_rep_free_cause, a_rep_free_entry});
    end else if (!rst_core) begin
      check(a_rep_free_entry == '0 && a_rep_free_cause == '0, "free report not zero when idle");
    end
    if (!rst_core) begin
      chunks_freed += int'(a_rep_chunks);
    end
  end

  // Ingress
  logic [9:0] sdu_expiry;
  logic       sdu_timed;
  logic [1:0] sdu_legs;

  task automatic drive_beat(input logic [7:0] entry, input int beat, input int count, input logic [3:0] bytes);
    ing_valid = 1'b1;
    ing_slice = ID;
    ing_entry = entry;
    ing_first = beat == 0;
    ing_last = beat == count - 1;
    ing_bytes = (beat == count - 1) ? bytes : 4'd0;
    ing_data = pattern(entry, beat);
    ing_desc = {29'h1ABCDE0 + 29'(entry), 14'(count * 16), 5'(entry)};
    ing_expiry = sdu_expiry;
    ing_timed = sdu_timed;
    ing_legs = sdu_legs;
    step();
    ing_valid = 1'b0;
    ing_first = 1'b0;
    ing_last = 1'b0;
  endtask

  // Write an SDU of count beats, pausing pause frames after beat hold
  task automatic write_sdu(input logic [7:0] entry, input int count, input logic [3:0] bytes,
                           input int hold = -1, input int pause = 0);
    wait_arrival(2'd0);
    for (int beat = 0; beat < count; beat++) begin
      drive_beat(entry, beat, count, bytes);
      if (beat == hold) begin
        repeat (4 * pause) step();
      end
    end
  endtask

  // Commands
  task automatic drive_command(input int leg, input logic [7:0] entry, input logic head, input logic first,
                               input logic [7:0] chunk, input logic [1:0] beat, input int count, input logic final_cmd);
    cmd_valid[leg] = 1'b1;
    cmd_slice[leg] = ID;
    cmd_entry[leg] = entry;
    cmd_head[leg] = head;
    cmd_first[leg] = first;
    cmd_chunk[leg] = chunk;
    cmd_beat[leg] = beat;
    cmd_count[leg] = 3'(count);
    cmd_final[leg] = final_cmd;
    step();
    cmd_valid[leg] = 1'b0;
    cmd_head[leg] = 1'b0;
    cmd_first[leg] = 1'b0;
  endtask

  function automatic logic [1:0] link_slot(input int leg);
    return (leg == LEG_A) ? 2'd1 : 2'd2;
  endfunction

  // Send the data commands of a burst, one a frame, with gap frames between them
  task automatic data_commands(input int leg, input logic [7:0] entry, input logic first, input logic [7:0] chunk,
                               input logic [1:0] beat, input int count, input int gap = 0, input int extra = 0);
    int left = count;
    int start = int'(beat);
    logic is_first = first;
    while (left > 0 || extra > 0) begin
      int take;
      wait_arrival(link_slot(leg));
      if (left > 0) begin
        take = (4 - start < left) ? 4 - start : left;
        drive_command(leg, entry, 1'b0, is_first, chunk, 2'(start), take, left == take);
        left -= take;
      end else begin
        drive_command(leg, entry, 1'b0, 1'b0, 8'd0, 2'd0, 4, 1'b1);
        extra--;
      end
      is_first = 1'b0;
      start = 0;
      repeat (4 * gap) step();
    end
  endtask

  task automatic head_burst(input int leg, input logic [7:0] entry, input int count, input int gap = 0);
    wait_arrival(link_slot(leg) - 2'd2);
    drive_command(leg, entry, 1'b1, 1'b0, 8'd0, 2'd0, 1, count == 0);
    if (count > 0) begin
      data_commands(leg, entry, 1'b0, 8'd0, 2'd0, count, gap);
    end
  endtask

  task automatic continue_burst(input int leg, input logic [7:0] entry, input logic [9:0] token, input int count,
                                input int extra = 0);
    data_commands(leg, entry, 1'b1, token[9:2], token[1:0], count, 0, extra);
  endtask

  // Reports, polls and ticks
  task automatic drive_ack(input int leg, input logic [7:0] entry, input logic delivered);
    ack_valid[leg] = 1'b1;
    ack_slice[leg] = ID;
    ack_entry[leg] = entry;
    ack_delivered[leg] = delivered;
    step();
    ack_valid[leg] = 1'b0;
  endtask

  task automatic drive_both_acks(input logic [7:0] entry);
    for (int leg = 0; leg < 2; leg++) begin
      ack_valid[leg] = 1'b1;
      ack_slice[leg] = ID;
      ack_entry[leg] = entry;
      ack_delivered[leg] = 1'b1;
    end
    step();
    ack_valid[0] = 1'b0;
    ack_valid[1] = 1'b0;
  endtask

  task automatic poll(input int cycles = 1);
    poll_slice[0] = ID;
    poll_slice[1] = ID;
    a_poll_free = 1'b1;
    repeat (cycles) step();
    poll_slice[0] = IDLE_ID;
    poll_slice[1] = IDLE_ID;
    a_poll_free = 1'b0;
    repeat (3) step();
  endtask

  task automatic tick();
    tick_advance = 1'b1;
    tick_now = tick_now + 10'd1;
    step();
    tick_advance = 1'b0;
  endtask

  // Result checks
  task automatic expect_data(input int leg, input logic [7:0] entry, input int first_beat, input int count,
                             input int sdu_beats, input logic [3:0] bytes, input string what);
    for (int n = 0; n < count; n++) begin
      beat_t got;
      int beat = first_beat + n;
      logic is_end = beat == sdu_beats - 1;
      if (beats[leg].size() == 0) begin
        check(1'b0, $sformatf("%s: beat %0d missing", what, beat));
        return;
      end
      got = beats[leg].pop_front();
      void'(beat_cycle[leg].pop_front());
      check(got.kind == 2'd0, $sformatf("%s: beat %0d kind %0d", what, beat, got.kind));
      check(got.data == pattern(entry, beat), $sformatf("%s: beat %0d data", what, beat));
      check(got.sdu_end == is_end, $sformatf("%s: beat %0d end flag", what, beat));
      check(got.last == (n == count - 1), $sformatf("%s: beat %0d last flag", what, beat));
      check(got.bytes == (is_end ? bytes : 4'd0), $sformatf("%s: beat %0d bytes", what, beat));
      if (n == count - 1) begin
        check(got.token[1:0] == 2'(beat + 1), $sformatf("%s: token beat %0d", what, got.token[1:0]));
      end
    end
  endtask

  task automatic expect_header(input int leg, input logic [7:0] entry, input int count, input string what);
    beat_t got;
    if (beats[leg].size() == 0) begin
      check(1'b0, $sformatf("%s: header missing", what));
      return;
    end
    got = beats[leg].pop_front();
    void'(beat_cycle[leg].pop_front());
    check(got.kind == 2'd1, $sformatf("%s: header kind %0d", what, got.kind));
    check(got.data[47:0] == {29'h1ABCDE0 + 29'(entry), 14'(count * 16), 5'(entry)}, $sformatf("%s: descriptor", what));
    check(got.data[58:48] == {ID, entry} && got.data[127:59] == '0, $sformatf("%s: handle", what));
  endtask

  task automatic expect_error(input int leg, input string what);
    beat_t got;
    if (beats[leg].size() == 0) begin
      check(1'b0, $sformatf("%s: error beat missing", what));
      return;
    end
    got = beats[leg].pop_front();
    void'(beat_cycle[leg].pop_front());
    check(got.kind == 2'd2 && got.last && got.sdu_end && got.data == '0 && got.bytes == '0,
          $sformatf("%s: error beat", what));
  endtask

  task automatic expect_no_beats(input int leg, input string what);
    check(beats[leg].size() == 0, $sformatf("%s: %0d beats left over", what, beats[leg].size()));
    beats[leg].delete();
    beat_cycle[leg].delete();
  endtask

  task automatic expect_consecutive(input int leg, input int count, input string what);
    for (int n = 1; n < count && n < beat_cycle[leg].size(); n++) begin
      check(beat_cycle[leg][n] == beat_cycle[leg][n-1] + 1, $sformatf("%s: gap before beat %0d", what, n));
    end
  endtask

  task automatic expect_notice(input int leg, input logic [7:0] entry, input string what);
    check(notices[leg].size() == 1 && notices[leg][0] == entry,
          $sformatf("%s: leg %0d notices %p", what, leg, notices[leg]));
    notices[leg].delete();
  endtask

  task automatic expect_no_notice(input string what);
    check(notices[0].size() == 0 && notices[1].size() == 0, $sformatf("%s: unexpected notice", what));
    notices[0].delete();
    notices[1].delete();
  endtask

  task automatic expect_freed(input logic [7:0] entry, input logic [1:0] cause, input string what);
    check(freed.size() == 1 && freed[0] == {cause, entry}, $sformatf("%s: freed %p", what, freed));
    freed.delete();
  endtask

  task automatic expect_chunks(input int count, input string what);
    check(chunks_freed == count, $sformatf("%s: %0d chunks freed, expected %0d", what, chunks_freed, count));
    chunks_freed = 0;
  endtask

  // Let a release finish its walk and answer the polls
  task automatic drain();
    repeat (40) step();
    poll(4);
  endtask

  logic [9:0] token;
  int         latency;

  initial begin
    for (int leg = 0; leg < 2; leg++) begin
      cmd_valid[leg] = 1'b0;
      cmd_slice[leg] = '0;
      cmd_entry[leg] = '0;
      cmd_head[leg] = 1'b0;
      cmd_first[leg] = 1'b0;
      cmd_chunk[leg] = '0;
      cmd_beat[leg] = '0;
      cmd_count[leg] = '0;
      cmd_final[leg] = 1'b0;
      ack_valid[leg] = 1'b0;
      ack_slice[leg] = '0;
      ack_entry[leg] = '0;
      ack_delivered[leg] = 1'b0;
      poll_slice[leg] = IDLE_ID;
    end
    tick_now = 10'd100;

    $display("reset");
    repeat (8) step();
    rst_core = 1'b0;
    repeat (4) step();

    $display("write: entry 7, 10 beats, 5 bytes in the last");
    sdu_expiry = 10'd400;
    sdu_timed = 1'b1;
    sdu_legs = 2'b11;
    write_sdu(8'd7, 10, 4'd5);
    repeat (8) step();

    $display("head burst: leg A, 6 beats");
    head_burst(LEG_A, 8'd7, 6);
    repeat (8) step();
    expect_header(LEG_A, 8'd7, 10, "head A");
    expect_consecutive(LEG_A, 7, "head A");
    token = beats[LEG_A][5].token;
    expect_data(LEG_A, 8'd7, 0, 6, 10, 4'd5, "head A");
    expect_no_beats(LEG_A, "head A");

    $display("continuation burst: leg A, from beat 6, 8 asked, SDU ends after 4");
    continue_burst(LEG_A, 8'd7, token, 8, 1);
    repeat (8) step();
    expect_consecutive(LEG_A, 4, "continue A");
    expect_data(LEG_A, 8'd7, 6, 4, 10, 4'd5, "continue A");
    expect_no_beats(LEG_A, "continue A");

    $display("head burst: leg B, 10 beats with a paused frame, while leg A reads from beat 3 of chunk 1");
    fork
      head_burst(LEG_B, 8'd7, 10, 1);
      continue_burst(LEG_A, 8'd7, {token[9:2], 2'd3}, 2);
    join
    repeat (8) step();
    expect_header(LEG_B, 8'd7, 10, "head B");
    expect_data(LEG_B, 8'd7, 0, 10, 10, 4'd5, "head B");
    expect_no_beats(LEG_B, "head B");
    expect_data(LEG_A, 8'd7, 7, 2, 10, 4'd5, "start at beat 3");
    expect_no_beats(LEG_A, "start at beat 3");

    $display("token naming a chunk that the SDU does not own");
    continue_burst(LEG_A, 8'd7, {8'd200, 2'd1}, 3);
    repeat (8) step();
    expect_error(LEG_A, "foreign chunk");
    expect_no_beats(LEG_A, "foreign chunk");

    $display("header only burst: leg B");
    head_burst(LEG_B, 8'd7, 0);
    repeat (8) step();
    check(beats[LEG_B].size() == 1 && beats[LEG_B][0].last && !beats[LEG_B][0].sdu_end, "header only: last flag");
    expect_header(LEG_B, 8'd7, 10, "header only");
    expect_no_beats(LEG_B, "header only");

    $display("acknowledgment: leg A delivered, notice to leg B");
    drive_ack(LEG_A, 8'd7, 1'b1);
    drive_ack(LEG_A, 8'd7, 1'b1);
    repeat (4) step();
    check(drops[LEG_A] == 1, "second report of leg A dropped");
    poll(2);
    expect_notice(LEG_B, 8'd7, "delivery on A");
    check(notices[LEG_A].size() == 0, "no notice to A");

    $display("read after the leg reported: error beat");
    head_burst(LEG_A, 8'd7, 4);
    repeat (8) step();
    expect_error(LEG_A, "leg not pending");
    expect_no_beats(LEG_A, "leg not pending");

    $display("acknowledgment: leg B dropped, release and free walk");
    drive_ack(LEG_B, 8'd7, 1'b0);
    drain();
    expect_freed(8'd7, 2'd0, "release by reports");
    expect_chunks(3, "release by reports");
    expect_no_notice("release by reports");

    $display("stale token after the release");
    continue_burst(LEG_A, 8'd7, token, 2);
    repeat (8) step();
    expect_error(LEG_A, "stale token");
    expect_no_beats(LEG_A, "stale token");

    $display("expiry with both legs pending");
    sdu_expiry = tick_now + 10'd2;
    write_sdu(8'd9, 3, 4'd0);
    repeat (8) step();
    tick();
    repeat (12) step();
    poll(2);
    check(notices[0].size() == 0 && notices[1].size() == 0, "no expiry before its tick");
    tick();
    repeat (12) step();
    poll(2);
    expect_notice(LEG_A, 8'd9, "expiry");
    expect_notice(LEG_B, 8'd9, "expiry");
    head_burst(LEG_B, 8'd9, 3);
    repeat (8) step();
    expect_error(LEG_B, "read while releasing");
    expect_no_beats(LEG_B, "read while releasing");
    drive_ack(LEG_A, 8'd9, 1'b0);
    drain();
    check(freed.size() == 0, "held while leg B is pending");
    drive_ack(LEG_B, 8'd9, 1'b0);
    drain();
    expect_freed(8'd9, 2'd2, "expiry");
    expect_chunks(1, "expiry");

    $display("both legs report in one cycle");
    sdu_timed = 1'b0;
    write_sdu(8'd3, 5, 4'd9);
    repeat (8) step();
    drive_both_acks(8'd3);
    drain();
    expect_freed(8'd3, 2'd0, "both legs");
    expect_no_notice("both legs");
    expect_chunks(2, "both legs");

    $display("expiry while filling is held until the last beat");
    sdu_timed = 1'b1;
    sdu_expiry = tick_now + 10'd1;
    fork
      write_sdu(8'd11, 8, 4'd1, 4, 6);
      begin
        repeat (8) step();
        tick();
        repeat (8) step();
        check(dut.wheel.queued[11] && dut.entries.filling[11], "expiry queued while filling");
      end
    join
    repeat (12) step();
    poll(2);
    check(freed.size() == 0 && notices[0].size() == 1, "expired right after going live");
    expect_notice(LEG_A, 8'd11, "expiry while filling");
    expect_notice(LEG_B, 8'd11, "expiry while filling");
    drive_both_acks(8'd11);
    drain();
    expect_freed(8'd11, 2'd2, "expiry while filling");
    expect_chunks(2, "expiry while filling");

    $display("one-tick timer whose tick arrives with the first beat");
    sdu_expiry = tick_now + 10'd1;
    sdu_legs = 2'b01;
    fork
      write_sdu(8'd12, 2, 4'd0);
      begin
        wait_arrival(2'd0);
        tick();
      end
    join
    repeat (20) step();
    drain();
    expect_notice(LEG_A, 8'd12, "one tick");
    drive_ack(LEG_A, 8'd12, 1'b1);
    drain();
    expect_freed(8'd12, 2'd2, "one tick");
    expect_chunks(1, "one tick");

    $display("report and expiry in one cycle, report leaves no leg pending");
    sdu_expiry = tick_now + 10'd1;
    write_sdu(8'd13, 1, 4'd3);
    repeat (8) step();
    wait_arrival(2'd1);
    tick();
    repeat (3) step();
    drive_ack(LEG_A, 8'd13, 1'b1);
    check(dut.entries.expire_hit[13] && dut.entries.a_taken[13], "report and expiry meet");
    drain();
    expect_freed(8'd13, 2'd0, "merge, no leg left");
    expect_chunks(1, "merge, no leg left");
    expect_no_notice("merge, no leg left");

    $display("report and expiry in one cycle, leg B still pending");
    sdu_legs = 2'b11;
    sdu_expiry = tick_now + 10'd1;
    write_sdu(8'd14, 1, 4'd3);
    repeat (8) step();
    wait_arrival(2'd1);
    tick();
    repeat (3) step();
    drive_ack(LEG_A, 8'd14, 1'b1);
    check(dut.entries.expire_hit[14] && dut.entries.a_taken[14], "report and expiry meet");
    drain();
    check(freed.size() == 0, "held for leg B");
    expect_notice(LEG_B, 8'd14, "merge, B pending");
    check(notices[LEG_A].size() == 0, "no notice to the reporting leg");
    drive_ack(LEG_B, 8'd14, 1'b0);
    drain();
    expect_freed(8'd14, 2'd2, "merge, B pending");
    expect_chunks(1, "merge, B pending");

    $display("allocation to the row under scan, due one lap later");
    sdu_legs = 2'b11;
    sdu_timed = 1'b1;
    sdu_expiry = tick_now + 10'd65;
    fork
      write_sdu(8'd20, 2, 4'd0);
      begin
        wait_arrival(2'd0);
        tick();
      end
    join
    for (int n = 1; n < 64; n++) begin
      repeat (8) step();
      tick();
    end
    repeat (12) step();
    check(notices[LEG_A].size() == 0, "no expiry a tick early");
    poll(2);
    check(notices[LEG_A].size() == 0, "no expiry a tick early");
    tick();
    repeat (12) step();
    poll(2);
    expect_notice(LEG_A, 8'd20, "row under scan");
    expect_notice(LEG_B, 8'd20, "row under scan");
    drive_both_acks(8'd20);
    drain();
    expect_freed(8'd20, 2'd2, "row under scan");
    expect_chunks(1, "row under scan");

    $display("expiry storm: 20 entries at one tick, one released by reports while queued, then reused");
    sdu_expiry = tick_now + 10'd1;
    for (int e = 40; e < 60; e++) begin
      write_sdu(8'(e), 1, 4'd4);
    end
    repeat (8) step();
    tick();
    while (!dut.wheel.queued[59]) begin
      step();
    end
    drive_both_acks(8'd59);
    repeat (40) step();
    poll(80);
    for (int leg = 0; leg < 2; leg++) begin
      check(notices[leg].size() == 19, $sformatf("storm: leg %0d got %0d notices", leg, notices[leg].size()));
      notices[leg].delete();
    end
    check(freed.size() == 1 && freed[0] == {2'd0, 8'd59}, $sformatf("storm: freed %p", freed));
    freed.delete();
    for (int e = 40; e < 59; e++) begin
      drive_both_acks(8'(e));
    end
    repeat (80) step();
    poll(80);
    check(freed.size() == 19, $sformatf("storm: %0d freed", freed.size()));
    foreach (freed[n]) begin
      check(freed[n][9:8] == 2'd2, "storm: freed as expired");
    end
    freed.delete();
    expect_chunks(20, "storm");
    sdu_timed = 1'b0;
    write_sdu(8'd59, 3, 4'd6);
    repeat (40) step();
    head_burst(LEG_A, 8'd59, 3);
    repeat (8) step();
    expect_header(LEG_A, 8'd59, 3, "reused entry");
    expect_data(LEG_A, 8'd59, 0, 3, 3, 4'd6, "reused entry");
    expect_no_beats(LEG_A, "reused entry");
    drive_both_acks(8'd59);
    drain();
    expect_freed(8'd59, 2'd0, "reused entry");
    expect_chunks(1, "reused entry");

    $display("report for a free entry and read of a filling entry");
    drive_ack(LEG_B, 8'd200, 1'b1);
    repeat (4) step();
    check(drops[LEG_B] == 1, "report for a free entry dropped");
    sdu_timed = 1'b0;
    fork
      write_sdu(8'd15, 6, 4'd2, 1, 3);
      begin
        repeat (2) step();
        head_burst(LEG_A, 8'd15, 2);
      end
    join
    repeat (8) step();
    expect_error(LEG_A, "read while filling");
    expect_no_beats(LEG_A, "read while filling");

    $display("slice latency of a continuation at beat 0 and of a header");
    head_burst(LEG_B, 8'd15, 0);
    repeat (8) step();
    token = beats[LEG_B][0].token;
    expect_header(LEG_B, 8'd15, 6, "header only");
    expect_no_beats(LEG_B, "header only");
    for (int leg = 0; leg < 2; leg++) begin
      wait_arrival(link_slot(leg));
      latency = cycle;
      drive_command(leg, 8'd15, 1'b0, 1'b1, token[9:2], 2'd0, 1, 1'b1);
      repeat (6) step();
      check(beat_cycle[leg].size() == 1 && beat_cycle[leg][0] - latency == 3,
            $sformatf("leg %0d beat 0 seen %0d cycles after its command is driven", leg, beat_cycle[leg][0] - latency));
      expect_data(leg, 8'd15, 0, 1, 6, 4'd2, "latency");
      expect_no_beats(leg, "latency");
      wait_arrival(link_slot(leg) - 2'd2);
      latency = cycle;
      drive_command(leg, 8'd15, 1'b1, 1'b0, 8'd0, 2'd0, 1, 1'b1);
      repeat (6) step();
      check(beat_cycle[leg].size() == 1 && beat_cycle[leg][0] - latency == 4,
            $sformatf("leg %0d header seen %0d cycles after its command is driven", leg, beat_cycle[leg][0] - latency));
      expect_header(leg, 8'd15, 6, "latency");
      expect_no_beats(leg, "latency");
    end
    drive_both_acks(8'd15);
    drain();
    expect_freed(8'd15, 2'd0, "last SDU");
    expect_chunks(2, "last SDU");

    repeat (8) step();
    check(checks > 100, "checks ran");
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "slice testbench failed");
    end
    $finish;
  end

endmodule
