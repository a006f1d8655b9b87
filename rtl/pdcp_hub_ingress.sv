// Hub ingress and allocator

module pdcp_hub_ingress #(
  parameter int NUM_SLICES = 8,
  parameter int STATIONS = 1
) (
  input  logic                       clk_core,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [1:0]                 frame_now,
  input  logic [9:0]                 tick_now,
  input  logic [31:0][11:0]          bearer_cfg,

  // PDCP ingress
  input  logic                       pdcp_valid,
  output logic                       pdcp_ready,
  input  logic [127:0]               pdcp_data,
  input  logic [47:0]                pdcp_desc,
  input  logic                       pdcp_last,
  input  logic [3:0]                 pdcp_bytes,
  output logic                       pdcp_handle_valid,
  output logic [10:0]                pdcp_handle,

  // Spine
  output logic                       ing_valid,
  output logic [2:0]                 ing_slice,
  output logic [7:0]                 ing_entry,
  output logic                       ing_first,
  output logic                       ing_last,
  output logic [3:0]                 ing_bytes,
  output logic [127:0]               ing_data,
  output logic [47:0]                ing_desc,
  output logic [9:0]                 ing_expiry,
  output logic                       ing_timed,
  output logic [1:0]                 ing_legs,

  // Chunk credits from leg A polls
  input  logic [2:0]                 poll_slice,
  input  logic [1:0]                 rep_chunks,

  // Handle taken on the free port
  input  logic                       free_taken,
  input  logic [10:0]                free_handle
);

  localparam logic [8:0] SLICE_CHUNKS = 9'd256;

  // Port flops
  logic                              valid_port;
  logic                              ready_port;
  logic [127:0]                      data_port;
  logic [47:0]                       desc_port;
  logic                              last_port;
  logic [3:0]                        bytes_port;
  logic                              take_port;

  // Target of the beat in the port flops
  logic                              beat_first;
  logic [2:0]                        beat_slice;
  logic [7:0]                        beat_entry;
  logic [1:0]                        beat_bank;

  // SDU in progress
  logic                              in_sdu_reg;
  logic [2:0]                        sdu_slice_reg;
  logic [7:0]                        sdu_entry_reg;
  logic [1:0]                        next_bank_reg;
  logic                              in_sdu;
  logic [2:0]                        sdu_slice;
  logic [7:0]                        sdu_entry;
  logic [1:0]                        next_bank;

  // Target of a beat taken in this cycle
  logic                              this_first;
  logic [2:0]                        this_slice;
  logic [7:0]                        this_entry;
  logic [1:0]                        this_bank;

  // Allocator
  logic [NUM_SLICES-1:0][255:0]      entry_free;
  logic [NUM_SLICES-1:0][255:0]      entry_free_next;
  logic [NUM_SLICES-1:0]             group_free_any;
  logic [NUM_SLICES-1:0][14:0]       group_free;
  logic [NUM_SLICES-1:0][15:0][3:0]  group_lowest;
  logic [NUM_SLICES-1:0]             candidate_valid;
  logic [NUM_SLICES-1:0][7:0]        candidate_entry;
  logic [NUM_SLICES-1:0][8:0]        chunk_count;
  logic [NUM_SLICES-1:0]             chunk_free;
  logic [NUM_SLICES-1:0]             phase_zero;
  logic [NUM_SLICES-1:0]             start_ok;
  logic                              prefer_high;
  logic                              new_ok;
  logic [2:0]                        new_slice;
  logic [2:0]                        new_slice_low;
  logic [2:0]                        new_slice_high;
  logic [7:0]                        new_entry;
  logic [2:0]                        target_slice;
  logic [7:0]                        target_entry;

  // Ready decision
  logic                              offered_take;
  logic                              continue_taken;
  logic                              continue_waiting;
  logic [1:0]                        waiting_phase;

  // Chunk credits
  logic [2+2*STATIONS-1:0][2:0]      poll_slice_delay;
  logic [1:0]                        credit_chunks;
  logic [2:0]                        credit_slice;

  // Second stage
  logic                              stage_valid;
  logic                              stage_first;
  logic                              stage_last;
  logic [2:0]                        stage_slice;
  logic [7:0]                        stage_entry;
  logic [3:0]                        stage_bytes;
  logic [127:0]                      stage_data;
  logic [47:0]                       stage_desc;
  logic [11:0]                       stage_bearer;
  logic [9:0]                        stage_start_tick;
  logic [9:0]                        tick_taken;
  logic                              stage_clk;
  logic                              spine_clk;

  // Handle return
  logic                              handle_pending;
  logic [10:0]                       handle_next;

  // Find the lowest set bit of 16, the top bit being implied when no other is set
  function automatic logic [3:0] lowest16(input logic [14:0] bits);
    logic [6:0] half;
    logic [2:0] quarter;
    lowest16[3] = (bits[7:0] == 8'd0);
    half = lowest16[3] ? bits[14:8] : bits[6:0];
    lowest16[2] = (half[3:0] == 4'd0);
    quarter = lowest16[2] ? half[6:4] : half[2:0];
    lowest16[1] = (quarter[1:0] == 2'd0);
    lowest16[0] = lowest16[1] ? !quarter[2] : !quarter[0];
  endfunction

  // Capture the port
  always_ff @(posedge clk_core) begin
    valid_port <= pdcp_valid;
    ready_port <= pdcp_ready;
    data_port <= pdcp_data;
    desc_port <= pdcp_desc;
    last_port <= pdcp_last;
    bytes_port <= pdcp_bytes;
  end

  assign take_port = valid_port && ready_port;

  // Bring the SDU state up to the beat in the port flops
  assign in_sdu = take_port ? !last_port : in_sdu_reg;
  assign sdu_slice = take_port ? beat_slice : sdu_slice_reg;
  assign sdu_entry = take_port ? beat_entry : sdu_entry_reg;
  assign next_bank = take_port ? beat_bank + 2'd1 : next_bank_reg;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      in_sdu_reg <= 1'b0;
      sdu_slice_reg <= 3'd0;
      sdu_entry_reg <= 8'd0;
      next_bank_reg <= 2'd0;
    end else begin
      in_sdu_reg <= in_sdu;
      sdu_slice_reg <= sdu_slice;
      sdu_entry_reg <= sdu_entry;
      next_bank_reg <= next_bank;
    end
  end

  // Place a beat taken in this cycle
  assign this_first = !in_sdu;
  assign this_slice = this_first ? target_slice : sdu_slice;
  assign this_entry = this_first ? target_entry : sdu_entry;
  assign this_bank = this_first ? 2'd0 : next_bank;

  always_ff @(posedge clk_core) begin
    beat_first <= this_first;
    beat_slice <= this_slice;
    beat_entry <= this_entry;
    beat_bank <= this_bank;
  end

  // Find the slices at phase 0 when a beat taken next cycle reaches them
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      chunk_free[s] = (chunk_count[s] != 9'd0);
      phase_zero[s] = (2'(frame_now + 2'd1 + 2'(s)) == 2'd0);
      start_ok[s] = phase_zero[s] && candidate_valid[s] && chunk_free[s];
    end
  end

  // Choose among them, alternating the preference between SDUs
  always_comb begin
    new_slice_low = 3'd0;
    new_slice_high = 3'd0;
    for (int s = NUM_SLICES - 1; s >= 0; s--) begin
      if (start_ok[s]) begin
        new_slice_low = 3'(s);
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (start_ok[s]) begin
        new_slice_high = 3'(s);
      end
    end
  end

  assign new_ok = (start_ok != '0);
  assign new_slice = prefer_high ? new_slice_high : new_slice_low;
  assign new_entry = candidate_entry[new_slice];

  always_ff @(posedge clk_core) begin
    target_slice <= new_slice;
    target_entry <= new_entry;
  end

  // Decide whether a beat can be taken next cycle
  assign continue_taken = (this_bank != 2'd3) || chunk_free[this_slice];
  assign waiting_phase = 2'(frame_now + 2'd1 + sdu_slice[1:0]);
  assign continue_waiting = (waiting_phase == next_bank) && (next_bank != 2'd0 || chunk_free[sdu_slice]);

  // The offered beat and its last flag decide between precomputed answers, so
  // the raw inputs pass only the final multiplexer.
  assign offered_take = pdcp_valid && pdcp_ready;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      pdcp_ready <= 1'b0;
    end else if (offered_take) begin
      pdcp_ready <= pdcp_last ? new_ok : continue_taken;
    end else begin
      pdcp_ready <= in_sdu ? continue_waiting : new_ok;
    end
  end

  // Keep the entry mirror
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_mirror
    logic allocate;
    logic release_entry;
    logic [3:0] first_group;

    assign allocate = take_port && beat_first && beat_slice == 3'(s);
    assign release_entry = free_taken && free_handle[10:8] == 3'(s);

    always_comb begin
      for (int e = 0; e < 256; e++) begin
        if (allocate && beat_entry == 8'(e)) begin
          entry_free_next[s][e] = 1'b0;
        end else if (release_entry && free_handle[7:0] == 8'(e)) begin
          entry_free_next[s][e] = 1'b1;
        end else begin
          entry_free_next[s][e] = entry_free[s][e];
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (rst) begin
        entry_free[s] <= '1;
      end else begin
        entry_free[s] <= entry_free_next[s];
      end
    end

    // Search the mirror in two stages, the first on its next value, so that
    // the candidate still follows the mirror by one cycle. An entry taken at
    // one phase 0 is then never offered at the slice's next.
    always_ff @(posedge clk_core) begin
      if (rst) begin
        group_free_any[s] <= 1'b1;
        group_free[s] <= '1;
        group_lowest[s] <= '0;
      end else begin
        group_free_any[s] <= (entry_free_next[s] != '0);
        for (int g = 0; g < 15; g++) begin
          group_free[s][g] <= (entry_free_next[s][16*g +: 16] != 16'd0);
        end
        for (int g = 0; g < 16; g++) begin
          group_lowest[s][g] <= lowest16(entry_free_next[s][16*g +: 15]);
        end
      end
    end

    assign first_group = lowest16(group_free[s]);

    always_ff @(posedge clk_core) begin
      if (rst) begin
        candidate_valid[s] <= 1'b1;
        candidate_entry[s] <= 8'd0;
      end else begin
        candidate_valid[s] <= group_free_any[s];
        candidate_entry[s] <= {first_group, group_lowest[s][first_group]};
      end
    end
  end

  // Capture the chunk credits of the polled slice, whose answer comes back
  // through the stations both ways and the slice's two flops
  always_ff @(posedge clk_core) begin
    poll_slice_delay <= {poll_slice_delay[2*STATIONS:0], poll_slice};
    credit_slice <= poll_slice_delay[2*STATIONS+1];
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      credit_chunks <= 2'd0;
    end else begin
      credit_chunks <= rep_chunks;
    end
  end

  // Count the free chunks of each slice
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_chunks
    logic [8:0] added;
    logic       spent;

    assign added = (credit_slice == 3'(s)) ? 9'(credit_chunks) : 9'd0;
    assign spent = take_port && beat_bank == 2'd0 && beat_slice == 3'(s);

    always_ff @(posedge clk_core) begin
      if (rst) begin
        chunk_count[s] <= SLICE_CHUNKS;
      end else begin
        chunk_count[s] <= chunk_count[s] + added - 9'(spent);
      end
    end
  end

  // Alternate the slice preference
  always_ff @(posedge clk_core) begin
    if (rst) begin
      prefer_high <= 1'b0;
    end else if (take_port && beat_first) begin
      prefer_high <= !prefer_high;
    end
  end

  // Look up the bearer and stage the beat
  always_ff @(posedge clk_core) begin
    tick_taken <= tick_now;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take_port;
    end
  end

  pdcp_clock_gate u_stage_gate (
    .clk       (clk_core),
    .enable    (take_port),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_first <= beat_first;
    stage_last <= last_port;
    stage_slice <= beat_slice;
    stage_entry <= beat_entry;
    stage_bytes <= bytes_port;
    stage_data <= data_port;
    stage_desc <= desc_port;
    stage_bearer <= bearer_cfg[desc_port[4:0]];
    stage_start_tick <= tick_taken;
  end

  // Drive the spine, computing the expiry tick on the way
  always_ff @(posedge clk_core) begin
    if (rst) begin
      ing_valid <= 1'b0;
    end else begin
      ing_valid <= stage_valid;
    end
  end

  pdcp_clock_gate u_spine_gate (
    .clk       (clk_core),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    ing_slice <= stage_slice;
    ing_entry <= stage_entry;
    ing_first <= stage_first;
    ing_last <= stage_last;
    ing_bytes <= stage_bytes;
    ing_data <= stage_data;
    ing_desc <= stage_desc;
    ing_expiry <= stage_start_tick + stage_bearer[9:0];
    ing_timed <= (stage_bearer[9:0] != 10'd0);
    ing_legs <= stage_bearer[10] ? 2'b11 : (stage_bearer[11] ? 2'b10 : 2'b01);
  end

  // Issue the handle in the cycle after the slice writes the last beat
  always_ff @(posedge clk_core) begin
    if (rst) begin
      handle_pending <= 1'b0;
      pdcp_handle_valid <= 1'b0;
    end else begin
      handle_pending <= ing_valid && ing_last;
      pdcp_handle_valid <= handle_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    handle_next <= {ing_slice, ing_entry};
    pdcp_handle <= handle_next;
  end

endmodule
