// Entry state

module pdcp_slice_entries (
  input  logic               clk_core,
  input  logic               rst,

  // Ingress
  input  logic               alloc_valid,
  input  logic [7:0]         alloc_entry,
  input  logic [1:0]         alloc_legs,
  input  logic [9:0]         alloc_expiry,
  input  logic               alloc_timed,
  input  logic               live_valid,
  input  logic [7:0]         live_entry,
  input  logic               live_expire,

  // Reports
  input  logic               a_ack_valid,
  input  logic [7:0]         a_ack_entry,
  input  logic               a_ack_delivered,
  input  logic               b_ack_valid,
  input  logic [7:0]         b_ack_entry,
  input  logic               b_ack_delivered,
  output logic               a_drop,
  output logic               b_drop,

  // Expiry and free walk
  input  logic               expire_valid,
  input  logic [7:0]         expire_entry,
  input  logic [255:0]       expire_queued,
  input  logic               walked_valid,
  input  logic [7:0]         walked_entry,

  // Polls
  input  logic               a_poll,
  input  logic               a_poll_free,
  input  logic               b_poll,
  output logic               a_notice_valid,
  output logic [7:0]         a_notice_entry,
  output logic               b_notice_valid,
  output logic [7:0]         b_notice_entry,
  output logic               free_valid,
  output logic [7:0]         free_entry,
  output logic [1:0]         free_cause,

  // State seen by the other units
  output logic [255:0]       filling,
  output logic [255:0]       live,
  output logic [255:0]       releasing,
  output logic [255:0]       walked,
  output logic [255:0]       readable_a,
  output logic [255:0]       readable_b,
  output logic [255:0]       release_start,
  output logic [255:0]       timed,
  output logic [255:0][9:0]  expiry
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] LIVE = 2'd2;
  localparam logic [1:0] RELEASING = 2'd3;

  logic [255:0][1:0] state;
  logic [255:0]      pend_a;
  logic [255:0]      pend_b;
  logic [255:0]      owe_a;
  logic [255:0]      owe_b;
  logic [255:0]      delivered;
  logic [255:0]      expired;

  logic [255:0][1:0] state_next;
  logic [255:0]      pend_a_next;
  logic [255:0]      pend_b_next;
  logic [255:0]      owe_a_next;
  logic [255:0]      owe_b_next;
  logic [255:0]      delivered_next;
  logic [255:0]      expired_next;
  logic [255:0]      walked_next;

  logic [255:0]      alloc_hit;
  logic [255:0]      live_hit;
  logic [255:0]      a_hit;
  logic [255:0]      b_hit;
  logic [255:0]      a_taken;
  logic [255:0]      b_taken;
  logic [255:0]      expire_hit;
  logic [255:0]      walked_hit;
  logic [255:0]      free_hit;
  logic [255:0]      a_notice_hit;
  logic [255:0]      b_notice_hit;
  logic [255:0]      freeable;

  logic              a_notice_ready;
  logic              b_notice_ready;
  logic              free_ready;
  logic [7:0]        a_notice_pick;
  logic [7:0]        b_notice_pick;
  logic [7:0]        free_pick;

  // Decode the events
  always_comb begin
    for (int e = 0; e < 256; e++) begin
      alloc_hit[e] = alloc_valid & (alloc_entry == 8'(e));
      live_hit[e] = live_valid & (live_entry == 8'(e)) & (state[e] == FILLING);
      a_hit[e] = a_ack_valid & (a_ack_entry == 8'(e));
      b_hit[e] = b_ack_valid & (b_ack_entry == 8'(e));
      expire_hit[e] = expire_valid & (expire_entry == 8'(e)) & (state[e] == LIVE);
      walked_hit[e] = walked_valid & (walked_entry == 8'(e));
      free_hit[e] = free_valid & (free_pick == 8'(e));
      a_notice_hit[e] = a_notice_valid & (a_notice_pick == 8'(e));
      b_notice_hit[e] = b_notice_valid & (b_notice_pick == 8'(e));
    end
  end

  // Take a report only for a live or releasing entry that waits for the leg
  always_comb begin
    for (int e = 0; e < 256; e++) begin
      a_taken[e] = a_hit[e] & state[e][1] & pend_a[e];
      b_taken[e] = b_hit[e] & state[e][1] & pend_b[e];
    end
  end

  assign a_drop = a_ack_valid & ~|a_taken;
  assign b_drop = b_ack_valid & ~|b_taken;

  // Merge reports, expiry and release per entry
  always_comb begin
    for (int e = 0; e < 256; e++) begin
      pend_a_next[e] = pend_a[e] & ~a_taken[e];
      pend_b_next[e] = pend_b[e] & ~b_taken[e];
      delivered_next[e] = delivered[e] | (a_taken[e] & a_ack_delivered) | (b_taken[e] & b_ack_delivered);
      owe_a_next[e] = owe_a[e] & ~a_taken[e] & ~a_notice_hit[e];
      owe_b_next[e] = owe_b[e] & ~b_taken[e] & ~b_notice_hit[e];
      expired_next[e] = expired[e];
      walked_next[e] = walked[e] | walked_hit[e];
      state_next[e] = state[e];
      release_start[e] = 1'b0;

      if (state[e] == LIVE) begin
        // Delivery on one leg owes the other a notice
        if (b_taken[e] & b_ack_delivered & pend_a_next[e]) begin
          owe_a_next[e] = 1'b1;
        end
        if (a_taken[e] & a_ack_delivered & pend_b_next[e]) begin
          owe_b_next[e] = 1'b1;
        end

        // Start one release for reports and expiry together
        if (expire_hit[e] | ((a_taken[e] | b_taken[e]) & ~pend_a_next[e] & ~pend_b_next[e])) begin
          release_start[e] = 1'b1;
          state_next[e] = RELEASING;
        end
        if (expire_hit[e] & (pend_a_next[e] | pend_b_next[e])) begin
          expired_next[e] = 1'b1;
          owe_a_next[e] = pend_a_next[e];
          owe_b_next[e] = pend_b_next[e];
        end
      end

      // An expiry held over filling starts the release as the entry goes
      // live, before any report or read can reach it
      if (live_hit[e]) begin
        state_next[e] = LIVE;
        if (live_expire | expire_queued[e]) begin
          release_start[e] = 1'b1;
          state_next[e] = RELEASING;
          expired_next[e] = 1'b1;
          owe_a_next[e] = pend_a_next[e];
          owe_b_next[e] = pend_b_next[e];
        end
      end

      if (free_hit[e]) begin
        state_next[e] = FREE;
        walked_next[e] = 1'b0;
      end

      // Start a new SDU
      if (alloc_hit[e]) begin
        state_next[e] = FILLING;
        pend_a_next[e] = alloc_legs[0];
        pend_b_next[e] = alloc_legs[1];
        owe_a_next[e] = 1'b0;
        owe_b_next[e] = 1'b0;
        delivered_next[e] = 1'b0;
        expired_next[e] = 1'b0;
        walked_next[e] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      state <= '0;
      pend_a <= '0;
      pend_b <= '0;
      owe_a <= '0;
      owe_b <= '0;
      walked <= '0;
    end else begin
      state <= state_next;
      pend_a <= pend_a_next;
      pend_b <= pend_b_next;
      owe_a <= owe_a_next;
      owe_b <= owe_b_next;
      walked <= walked_next;
    end
  end

  // Flags read only after the entry leaves free
  always_ff @(posedge clk_core) begin
    delivered <= delivered_next;
    expired <= expired_next;
  end

  // Timer of each entry
  always_ff @(posedge clk_core) begin
    for (int e = 0; e < 256; e++) begin
      if (alloc_hit[e]) begin
        expiry[e] <= alloc_expiry;
        timed[e] <= alloc_timed;
      end
    end
  end

  // State vectors
  always_comb begin
    for (int e = 0; e < 256; e++) begin
      filling[e] = state[e] == FILLING;
      live[e] = state[e] == LIVE;
      releasing[e] = state[e] == RELEASING;
    end
  end

  assign readable_a = live & pend_a;
  assign readable_b = live & pend_b;
  assign freeable = releasing & walked & ~pend_a & ~pend_b;

  // Answer polls
  pdcp_slice_picker #(
    .CHECK (1'b1)
  ) a_notice_picker (
    .clk_core   (clk_core),
    .rst        (rst),
    .candidates (owe_a),
    .drop_valid (a_ack_valid),
    .drop_index (a_ack_entry),
    .take       (a_notice_valid),
    .pick_valid (a_notice_ready),
    .pick_index (a_notice_pick)
  );

  pdcp_slice_picker #(
    .CHECK (1'b1)
  ) b_notice_picker (
    .clk_core   (clk_core),
    .rst        (rst),
    .candidates (owe_b),
    .drop_valid (b_ack_valid),
    .drop_index (b_ack_entry),
    .take       (b_notice_valid),
    .pick_valid (b_notice_ready),
    .pick_index (b_notice_pick)
  );

  pdcp_slice_picker free_picker (
    .clk_core   (clk_core),
    .rst        (rst),
    .candidates (freeable),
    .drop_valid (1'b0),
    .drop_index (8'd0),
    .take       (free_valid),
    .pick_valid (free_ready),
    .pick_index (free_pick)
  );

  assign a_notice_valid = a_poll & a_notice_ready;
  assign a_notice_entry = a_notice_pick;
  assign b_notice_valid = b_poll & b_notice_ready;
  assign b_notice_entry = b_notice_pick;

  assign free_valid = a_poll & a_poll_free & free_ready;
  assign free_entry = free_pick;

  always_comb begin
    if (expired[free_pick]) begin
      free_cause = 2'd2;
    end else if (delivered[free_pick]) begin
      free_cause = 2'd0;
    end else begin
      free_cause = 2'd1;
    end
  end

endmodule
