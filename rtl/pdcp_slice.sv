// Slice top

module pdcp_slice (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic [2:0]   slice_id,

  // Spine
  input  logic         ing_valid,
  input  logic [2:0]   ing_slice,
  input  logic [7:0]   ing_entry,
  input  logic         ing_first,
  input  logic         ing_last,
  input  logic [3:0]   ing_bytes,
  input  logic [127:0] ing_data,
  input  logic [47:0]  ing_desc,
  input  logic [9:0]   ing_expiry,
  input  logic         ing_timed,
  input  logic [1:0]   ing_legs,
  input  logic         tick_advance,
  input  logic [9:0]   tick_now,
  input  logic [1:0]   frame,

  // Leg A commands, reports and polls
  input  logic         a_cmd_valid,
  input  logic [2:0]   a_cmd_slice,
  input  logic [7:0]   a_cmd_entry,
  input  logic         a_cmd_head,
  input  logic         a_cmd_first,
  input  logic [7:0]   a_cmd_chunk,
  input  logic [1:0]   a_cmd_beat,
  input  logic [2:0]   a_cmd_count,
  input  logic         a_cmd_final,
  input  logic         a_ack_valid,
  input  logic [2:0]   a_ack_slice,
  input  logic [7:0]   a_ack_entry,
  input  logic         a_ack_delivered,
  input  logic [2:0]   a_poll_slice,
  input  logic         a_poll_free,

  // Leg B commands, reports and polls
  input  logic         b_cmd_valid,
  input  logic [2:0]   b_cmd_slice,
  input  logic [7:0]   b_cmd_entry,
  input  logic         b_cmd_head,
  input  logic         b_cmd_first,
  input  logic [7:0]   b_cmd_chunk,
  input  logic [1:0]   b_cmd_beat,
  input  logic [2:0]   b_cmd_count,
  input  logic         b_cmd_final,
  input  logic         b_ack_valid,
  input  logic [2:0]   b_ack_slice,
  input  logic [7:0]   b_ack_entry,
  input  logic         b_ack_delivered,
  input  logic [2:0]   b_poll_slice,

  // Leg A westbound
  output logic         a_out_valid,
  output logic [127:0] a_out_data,
  output logic [1:0]   a_out_kind,
  output logic         a_out_last,
  output logic         a_out_end,
  output logic [3:0]   a_out_bytes,
  output logic [9:0]   a_out_token,
  output logic         a_rep_notice,
  output logic [7:0]   a_rep_entry,
  output logic         a_rep_drop,
  output logic         a_rep_free,
  output logic [7:0]   a_rep_free_entry,
  output logic [1:0]   a_rep_free_cause,
  output logic [1:0]   a_rep_chunks,

  // Leg B westbound
  output logic         b_out_valid,
  output logic [127:0] b_out_data,
  output logic [1:0]   b_out_kind,
  output logic         b_out_last,
  output logic         b_out_end,
  output logic [3:0]   b_out_bytes,
  output logic [9:0]   b_out_token,
  output logic         b_rep_notice,
  output logic [7:0]   b_rep_entry,
  output logic         b_rep_drop,

  // Scan, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Hold the last reset stages here so that every slice leaves reset with the hub
  logic rst_stage;
  logic rst;

  always_ff @(posedge clk_core) begin
    rst_stage <= rst_core;
    rst <= rst_stage;
  end

  assign scan_out = '0;

  // Input flops
  logic [2:0]   slice_id_q;
  logic         ing_valid_q;
  logic [2:0]   ing_slice_q;
  logic [7:0]   ing_entry_q;
  logic         ing_first_q;
  logic         ing_last_q;
  logic [3:0]   ing_bytes_q;
  logic [127:0] ing_data_q;
  logic [47:0]  ing_desc_q;
  logic [9:0]   ing_expiry_q;
  logic         ing_timed_q;
  logic [1:0]   ing_legs_q;
  logic         tick_advance_q;
  logic [9:0]   tick_now_q;
  logic [1:0]   frame_q;

  logic         a_cmd_valid_q;
  logic [2:0]   a_cmd_slice_q;
  logic [7:0]   a_cmd_entry_q;
  logic         a_cmd_head_q;
  logic         a_cmd_first_q;
  logic [7:0]   a_cmd_chunk_q;
  logic [1:0]   a_cmd_beat_q;
  logic [2:0]   a_cmd_count_q;
  logic         a_cmd_final_q;
  logic         a_ack_hit;
  logic [7:0]   a_ack_entry_q;
  logic         a_ack_delivered_q;
  logic [2:0]   a_poll_slice_q;
  logic         a_poll_free_q;

  logic         b_cmd_valid_q;
  logic [2:0]   b_cmd_slice_q;
  logic [7:0]   b_cmd_entry_q;
  logic         b_cmd_head_q;
  logic         b_cmd_first_q;
  logic [7:0]   b_cmd_chunk_q;
  logic [1:0]   b_cmd_beat_q;
  logic [2:0]   b_cmd_count_q;
  logic         b_cmd_final_q;
  logic         b_ack_hit;
  logic [7:0]   b_ack_entry_q;
  logic         b_ack_delivered_q;
  logic [2:0]   b_poll_slice_q;

  // Match the report's slice ahead of its flop, because the flop fans out to every entry
  always_ff @(posedge clk_core) begin
    if (rst) begin
      ing_valid_q <= 1'b0;
      tick_advance_q <= 1'b0;
      a_cmd_valid_q <= 1'b0;
      a_ack_hit <= 1'b0;
      a_poll_free_q <= 1'b0;
      b_cmd_valid_q <= 1'b0;
      b_ack_hit <= 1'b0;
    end else begin
      ing_valid_q <= ing_valid;
      tick_advance_q <= tick_advance;
      a_cmd_valid_q <= a_cmd_valid;
      a_ack_hit <= a_ack_valid & (a_ack_slice == slice_id_q);
      a_poll_free_q <= a_poll_free;
      b_cmd_valid_q <= b_cmd_valid;
      b_ack_hit <= b_ack_valid & (b_ack_slice == slice_id_q);
    end
  end

  // Capture the tied slice number too, so that no path starts at its pins
  always_ff @(posedge clk_core) begin
    slice_id_q <= slice_id;
    ing_slice_q <= ing_slice;
    ing_entry_q <= ing_entry;
    ing_first_q <= ing_first;
    ing_last_q <= ing_last;
    ing_bytes_q <= ing_bytes;
    ing_data_q <= ing_data;
    ing_desc_q <= ing_desc;
    ing_expiry_q <= ing_expiry;
    ing_timed_q <= ing_timed;
    ing_legs_q <= ing_legs;
    tick_now_q <= tick_now;
    frame_q <= frame;

    a_cmd_slice_q <= a_cmd_slice;
    a_cmd_entry_q <= a_cmd_entry;
    a_cmd_head_q <= a_cmd_head;
    a_cmd_first_q <= a_cmd_first;
    a_cmd_chunk_q <= a_cmd_chunk;
    a_cmd_beat_q <= a_cmd_beat;
    a_cmd_count_q <= a_cmd_count;
    a_cmd_final_q <= a_cmd_final;
    a_ack_entry_q <= a_ack_entry;
    a_ack_delivered_q <= a_ack_delivered;
    a_poll_slice_q <= a_poll_slice;

    b_cmd_slice_q <= b_cmd_slice;
    b_cmd_entry_q <= b_cmd_entry;
    b_cmd_head_q <= b_cmd_head;
    b_cmd_first_q <= b_cmd_first;
    b_cmd_chunk_q <= b_cmd_chunk;
    b_cmd_beat_q <= b_cmd_beat;
    b_cmd_count_q <= b_cmd_count;
    b_cmd_final_q <= b_cmd_final;
    b_ack_entry_q <= b_ack_entry;
    b_ack_delivered_q <= b_ack_delivered;
    b_poll_slice_q <= b_poll_slice;
  end

  // Phase and addressing
  logic [1:0] phase;
  logic       ing_hit;
  logic       a_cmd_hit;
  logic       b_cmd_hit;
  logic       a_poll_hit;
  logic       b_poll_hit;

  assign phase = frame_q + slice_id_q[1:0];
  assign ing_hit = ing_valid_q & (ing_slice_q == slice_id_q);
  assign a_cmd_hit = a_cmd_valid_q & (a_cmd_slice_q == slice_id_q);
  assign b_cmd_hit = b_cmd_valid_q & (b_cmd_slice_q == slice_id_q);
  assign a_poll_hit = a_poll_slice_q == slice_id_q;
  assign b_poll_hit = b_poll_slice_q == slice_id_q;

  // Memories
  logic [3:0]           bank_ce;
  logic [3:0][7:0]      bank_addr;
  logic [3:0][127:0]    bank_rd;
  logic                 desc_ce;
  logic                 desc_we;
  logic [7:0]           desc_addr;
  logic [63:0]          desc_wd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          desc_rd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 link_ce;
  logic                 link_we;
  logic [7:0]           link_addr;
  logic [31:0]          link_wd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          link_rd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 wheel_ce;
  logic                 wheel_we;
  logic [5:0]           wheel_addr;
  logic [255:0]         wheel_wd;
  logic [255:0]         wheel_rd;

  // Ingress
  logic                 alloc_valid;
  logic [7:0]           alloc_entry;
  logic [1:0]           alloc_legs;
  logic [9:0]           alloc_expiry;
  logic                 alloc_timed;
  logic                 live_valid;
  logic [7:0]           live_entry;
  logic                 live_expire;
  logic                 next_valid;
  logic [7:0]           next_chunk;
  logic                 chunk_take;
  logic                 ingress_link_valid;
  logic [7:0]           ingress_link_chunk;
  logic [31:0]          ingress_link_wd;
  logic [3:0]           ingress_bank_we;
  logic [7:0]           ingress_bank_addr;
  logic [127:0]         ingress_bank_wd;
  logic                 ingress_desc_we;
  logic [7:0]           ingress_desc_addr;
  logic [63:0]          ingress_desc_wd;

  pdcp_slice_ingress ingress (
    .clk_core     (clk_core),
    .rst          (rst),
    .phase        (phase),
    .tick_now     (tick_now_q),
    .beat_valid   (ing_hit),
    .beat_entry   (ing_entry_q),
    .beat_first   (ing_first_q),
    .beat_last    (ing_last_q),
    .beat_bytes   (ing_bytes_q),
    .beat_data    (ing_data_q),
    .beat_desc    (ing_desc_q),
    .beat_expiry  (ing_expiry_q),
    .beat_timed   (ing_timed_q),
    .beat_legs    (ing_legs_q),
    .alloc_valid  (alloc_valid),
    .alloc_entry  (alloc_entry),
    .alloc_legs   (alloc_legs),
    .alloc_expiry (alloc_expiry),
    .alloc_timed  (alloc_timed),
    .live_valid   (live_valid),
    .live_entry   (live_entry),
    .live_expire  (live_expire),
    .next_valid   (next_valid),
    .next_chunk   (next_chunk),
    .chunk_take   (chunk_take),
    .link_valid   (ingress_link_valid),
    .link_chunk   (ingress_link_chunk),
    .bank_we      (ingress_bank_we),
    .bank_addr    (ingress_bank_addr),
    .bank_wd      (ingress_bank_wd),
    .desc_we      (ingress_desc_we),
    .desc_addr    (ingress_desc_addr),
    .desc_wd      (ingress_desc_wd),
    .link_wd      (ingress_link_wd)
  );

  // Chunk pool
  logic                 walk_free_valid;
  logic [7:0]           walk_free_chunk;
  logic [255:0]         linked;
  logic [1:0]           report_chunks;

  pdcp_slice_pool pool (
    .clk_core      (clk_core),
    .rst           (rst),
    .take          (chunk_take),
    .next_valid    (next_valid),
    .next_chunk    (next_chunk),
    .free_valid    (walk_free_valid),
    .free_chunk    (walk_free_chunk),
    .link_valid    (ingress_link_valid),
    .link_chunk    (ingress_link_chunk),
    .linked        (linked),
    .report        (a_poll_hit),
    .report_chunks (report_chunks)
  );

  // Entry state
  logic                 expire_valid;
  logic [7:0]           expire_entry;
  logic [255:0]         expire_queued;
  logic                 walked_valid;
  logic [7:0]           walked_entry;
  logic                 a_drop;
  logic                 b_drop;
  logic                 a_notice_valid;
  logic [7:0]           a_notice_entry;
  logic                 b_notice_valid;
  logic [7:0]           b_notice_entry;
  logic                 free_valid;
  logic [7:0]           free_entry;
  logic [1:0]           free_cause;
  logic [255:0]         filling;
  logic [255:0]         live;
  logic [255:0]         releasing;
  logic [255:0]         walked;
  logic [255:0]         readable_a;
  logic [255:0]         readable_b;
  logic [255:0]         release_start;
  logic [255:0]         timed;
  logic [255:0][9:0]    expiry;

  pdcp_slice_entries entries (
    .clk_core        (clk_core),
    .rst             (rst),
    .alloc_valid     (alloc_valid),
    .alloc_entry     (alloc_entry),
    .alloc_legs      (alloc_legs),
    .alloc_expiry    (alloc_expiry),
    .alloc_timed     (alloc_timed),
    .live_valid      (live_valid),
    .live_entry      (live_entry),
    .live_expire     (live_expire),
    .a_ack_valid     (a_ack_hit),
    .a_ack_entry     (a_ack_entry_q),
    .a_ack_delivered (a_ack_delivered_q),
    .b_ack_valid     (b_ack_hit),
    .b_ack_entry     (b_ack_entry_q),
    .b_ack_delivered (b_ack_delivered_q),
    .a_drop          (a_drop),
    .b_drop          (b_drop),
    .expire_valid    (expire_valid),
    .expire_entry    (expire_entry),
    .expire_queued   (expire_queued),
    .walked_valid    (walked_valid),
    .walked_entry    (walked_entry),
    .a_poll          (a_poll_hit),
    .a_poll_free     (a_poll_free_q),
    .b_poll          (b_poll_hit),
    .a_notice_valid  (a_notice_valid),
    .a_notice_entry  (a_notice_entry),
    .b_notice_valid  (b_notice_valid),
    .b_notice_entry  (b_notice_entry),
    .free_valid      (free_valid),
    .free_entry      (free_entry),
    .free_cause      (free_cause),
    .filling         (filling),
    .live            (live),
    .releasing       (releasing),
    .walked          (walked),
    .readable_a      (readable_a),
    .readable_b      (readable_b),
    .release_start   (release_start),
    .timed           (timed),
    .expiry          (expiry)
  );

  // Timer wheel
  pdcp_slice_wheel wheel (
    .clk_core      (clk_core),
    .rst           (rst),
    .phase         (phase),
    .tick_advance  (tick_advance_q),
    .tick_now      (tick_now_q),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_expiry  (alloc_expiry),
    .alloc_timed   (alloc_timed),
    .filling       (filling),
    .live          (live),
    .timed         (timed),
    .expiry        (expiry),
    .release_start (release_start),
    .expire_valid  (expire_valid),
    .expire_entry  (expire_entry),
    .expire_queued (expire_queued),
    .wheel_ce      (wheel_ce),
    .wheel_we      (wheel_we),
    .wheel_addr    (wheel_addr),
    .wheel_wd      (wheel_wd),
    .wheel_rd      (wheel_rd)
  );

  // Release read and free walk
  logic                 walk_desc_ce;
  logic [7:0]           walk_desc_addr;
  logic                 walk_link_ce;
  logic [7:0]           walk_link_addr;

  pdcp_slice_freewalk freewalk (
    .clk_core     (clk_core),
    .rst          (rst),
    .phase        (phase),
    .releasing    (releasing),
    .walked       (walked),
    .walked_valid (walked_valid),
    .walked_entry (walked_entry),
    .free_valid   (walk_free_valid),
    .free_chunk   (walk_free_chunk),
    .desc_ce      (walk_desc_ce),
    .desc_addr    (walk_desc_addr),
    .desc_head    (desc_rd[55:48]),
    .link_ce      (walk_link_ce),
    .link_addr    (walk_link_addr),
    .link_next    (link_rd[7:0]),
    .link_last    (link_rd[16])
  );

  // Read engines
  logic                 a_desc_ce;
  logic [7:0]           a_desc_addr;
  logic                 a_link_ce;
  logic [7:0]           a_link_addr;
  logic [3:0]           a_bank_re;
  logic [7:0]           a_bank_addr;
  logic                 a_beat_valid;
  logic [127:0]         a_beat_data;
  logic [1:0]           a_beat_kind;
  logic                 a_beat_last;
  logic                 a_beat_end;
  logic [3:0]           a_beat_bytes;
  logic [9:0]           a_beat_token;

  pdcp_slice_reader #(
    .LEG (0)
  ) reader_a (
    .clk_core  (clk_core),
    .rst       (rst),
    .phase     (phase),
    .slice_id  (slice_id_q),
    .cmd_valid (a_cmd_hit),
    .cmd_entry (a_cmd_entry_q),
    .cmd_head  (a_cmd_head_q),
    .cmd_first (a_cmd_first_q),
    .cmd_chunk (a_cmd_chunk_q),
    .cmd_beat  (a_cmd_beat_q),
    .cmd_count (a_cmd_count_q),
    .cmd_final (a_cmd_final_q),
    .readable  (readable_a),
    .linked    (linked),
    .desc_ce   (a_desc_ce),
    .desc_addr (a_desc_addr),
    .desc_rd   (desc_rd[55:0]),
    .link_ce   (a_link_ce),
    .link_addr (a_link_addr),
    .link_rd   (link_rd[22:0]),
    .bank_re   (a_bank_re),
    .bank_addr (a_bank_addr),
    .bank_rd   (bank_rd),
    .out_valid (a_beat_valid),
    .out_data  (a_beat_data),
    .out_kind  (a_beat_kind),
    .out_last  (a_beat_last),
    .out_end   (a_beat_end),
    .out_bytes (a_beat_bytes),
    .out_token (a_beat_token)
  );

  logic                 b_desc_ce;
  logic [7:0]           b_desc_addr;
  logic                 b_link_ce;
  logic [7:0]           b_link_addr;
  logic [3:0]           b_bank_re;
  logic [7:0]           b_bank_addr;
  logic                 b_beat_valid;
  logic [127:0]         b_beat_data;
  logic [1:0]           b_beat_kind;
  logic                 b_beat_last;
  logic                 b_beat_end;
  logic [3:0]           b_beat_bytes;
  logic [9:0]           b_beat_token;

  pdcp_slice_reader #(
    .LEG (1)
  ) reader_b (
    .clk_core  (clk_core),
    .rst       (rst),
    .phase     (phase),
    .slice_id  (slice_id_q),
    .cmd_valid (b_cmd_hit),
    .cmd_entry (b_cmd_entry_q),
    .cmd_head  (b_cmd_head_q),
    .cmd_first (b_cmd_first_q),
    .cmd_chunk (b_cmd_chunk_q),
    .cmd_beat  (b_cmd_beat_q),
    .cmd_count (b_cmd_count_q),
    .cmd_final (b_cmd_final_q),
    .readable  (readable_b),
    .linked    (linked),
    .desc_ce   (b_desc_ce),
    .desc_addr (b_desc_addr),
    .desc_rd   (desc_rd[55:0]),
    .link_ce   (b_link_ce),
    .link_addr (b_link_addr),
    .link_rd   (link_rd[22:0]),
    .bank_re   (b_bank_re),
    .bank_addr (b_bank_addr),
    .bank_rd   (bank_rd),
    .out_valid (b_beat_valid),
    .out_data  (b_beat_data),
    .out_kind  (b_beat_kind),
    .out_last  (b_beat_last),
    .out_end   (b_beat_end),
    .out_bytes (b_beat_bytes),
    .out_token (b_beat_token)
  );

  // Share each memory by slot; every requester drives its enable only in its own phase
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_ce[k] = ingress_bank_we[k] | a_bank_re[k] | b_bank_re[k];
      bank_addr[k] = ({8{ingress_bank_we[k]}} & ingress_bank_addr)
                   | ({8{a_bank_re[k]}} & a_bank_addr)
                   | ({8{b_bank_re[k]}} & b_bank_addr);
    end
  end

  assign desc_ce = ingress_desc_we | a_desc_ce | b_desc_ce | walk_desc_ce;
  assign desc_we = ingress_desc_we;
  assign desc_wd = ingress_desc_wd;
  assign desc_addr = ({8{ingress_desc_we}} & ingress_desc_addr)
                   | ({8{a_desc_ce}} & a_desc_addr)
                   | ({8{b_desc_ce}} & b_desc_addr)
                   | ({8{walk_desc_ce}} & walk_desc_addr);

  assign link_ce = ingress_link_valid | a_link_ce | b_link_ce | walk_link_ce;
  assign link_we = ingress_link_valid;
  assign link_wd = ingress_link_wd;
  assign link_addr = ({8{ingress_link_valid}} & ingress_link_chunk)
                   | ({8{a_link_ce}} & a_link_addr)
                   | ({8{b_link_ce}} & b_link_addr)
                   | ({8{walk_link_ce}} & walk_link_addr);

  for (genvar k = 0; k < 4; k++) begin : payload
    pdcp_sram_256x128 bank (
      .clk  (clk_core),
      .ce   (bank_ce[k]),
      .we   (ingress_bank_we[k]),
      .addr (bank_addr[k]),
      .wd   (ingress_bank_wd),
      .rd   (bank_rd[k])
    );
  end

  pdcp_sram_256x64 descriptors (
    .clk  (clk_core),
    .ce   (desc_ce),
    .we   (desc_we),
    .addr (desc_addr),
    .wd   (desc_wd),
    .rd   (desc_rd)
  );

  pdcp_sram_256x32 links (
    .clk  (clk_core),
    .ce   (link_ce),
    .we   (link_we),
    .addr (link_addr),
    .wd   (link_wd),
    .rd   (link_rd)
  );

  pdcp_sram_64x256 timers (
    .clk  (clk_core),
    .ce   (wheel_ce),
    .we   (wheel_we),
    .addr (wheel_addr),
    .wd   (wheel_wd),
    .rd   (wheel_rd)
  );

  // Output flops, zero unless sending a beat or answering a poll
  always_ff @(posedge clk_core) begin
    if (rst) begin
      a_out_valid <= 1'b0;
      a_out_kind <= '0;
      a_out_last <= 1'b0;
      a_out_end <= 1'b0;
      a_rep_notice <= 1'b0;
      a_rep_drop <= 1'b0;
      a_rep_free <= 1'b0;
      a_rep_chunks <= '0;
      b_out_valid <= 1'b0;
      b_out_kind <= '0;
      b_out_last <= 1'b0;
      b_out_end <= 1'b0;
      b_rep_notice <= 1'b0;
      b_rep_drop <= 1'b0;
    end else begin
      a_out_valid <= a_beat_valid;
      a_out_kind <= a_beat_kind;
      a_out_last <= a_beat_last;
      a_out_end <= a_beat_end;
      a_rep_notice <= a_notice_valid;
      a_rep_drop <= a_drop;
      a_rep_free <= free_valid;
      a_rep_chunks <= report_chunks;
      b_out_valid <= b_beat_valid;
      b_out_kind <= b_beat_kind;
      b_out_last <= b_beat_last;
      b_out_end <= b_beat_end;
      b_rep_notice <= b_notice_valid;
      b_rep_drop <= b_drop;
    end
  end

  always_ff @(posedge clk_core) begin
    a_out_data <= a_beat_data;
    a_out_bytes <= a_beat_bytes;
    a_out_token <= a_beat_token;
    a_rep_entry <= a_notice_valid ? a_notice_entry : 8'd0;
    a_rep_free_entry <= free_valid ? free_entry : 8'd0;
    a_rep_free_cause <= free_valid ? free_cause : 2'd0;
    b_out_data <= b_beat_data;
    b_out_bytes <= b_beat_bytes;
    b_out_token <= b_beat_token;
    b_rep_entry <= b_notice_valid ? b_notice_entry : 8'd0;
  end

endmodule
