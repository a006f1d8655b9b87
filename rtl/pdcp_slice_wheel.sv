// Timer wheel and expiry queue

module pdcp_slice_wheel (
  input  logic               clk_core,
  input  logic               rst,
  input  logic [1:0]         phase,

  input  logic               tick_advance,
  input  logic [9:0]         tick_now,

  // Allocation at phase 0
  input  logic               alloc_valid,
  input  logic [7:0]         alloc_entry,
  input  logic [9:0]         alloc_expiry,
  input  logic               alloc_timed,

  // Entry state
  input  logic [255:0]       filling,
  input  logic [255:0]       live,
  input  logic [255:0]       timed,
  input  logic [255:0][9:0]  expiry,
  input  logic [255:0]       release_start,

  // Expiry into the entries, one a cycle
  output logic               expire_valid,
  output logic [7:0]         expire_entry,
  output logic [255:0]       expire_queued,

  // Wheel memory
  output logic               wheel_ce,
  output logic               wheel_we,
  output logic [5:0]         wheel_addr,
  output logic [255:0]       wheel_wd,
  input  logic [255:0]       wheel_rd
);

  logic         scan_pending;
  logic [9:0]   scan_tick;
  logic         scan_read;
  logic         scan_data;
  logic         scan_write;
  logic [255:0] row;

  logic         alloc_read;
  logic         alloc_check;
  logic [7:0]   check_entry;
  logic [9:0]   check_expiry;
  logic         direct;
  logic         alloc_write;
  logic [7:0]   write_entry;
  logic [5:0]   write_row;
  logic         alloc_merge;
  logic         alloc_held;
  logic         alloc_frame;
  logic [7:0]   merge_entry;
  logic [5:0]   merge_row;

  logic [255:0] active;
  logic [255:0] due;
  logic [255:0] keep;
  logic [255:0] retire;
  logic [255:0] write_bit;
  logic [255:0] merge_bit;
  logic [255:0] scanned;
  logic [255:0] direct_bit;
  logic [255:0] alloc_bit;

  logic [255:0] queued;
  logic [255:0] candidates;
  logic [15:0]  group_busy;
  logic [15:0]  group_busy_next;
  logic         group_found;
  logic [3:0]   group;
  logic [15:0]  group_bits;
  logic         bit_found;
  logic [3:0]   bit_index;
  logic [255:0] picked;

  // Wait for the scan slot after a tick
  assign scan_read = (phase == 2'd1) & (scan_pending | tick_advance);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      scan_pending <= 1'b0;
      scan_data <= 1'b0;
      scan_write <= 1'b0;
    end else begin
      scan_pending <= (scan_pending | tick_advance) & ~scan_read;
      scan_data <= scan_read;
      scan_write <= scan_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (tick_advance) begin
      scan_tick <= tick_now;
    end
  end

  // Flop every row read before deciding on it
  always_ff @(posedge clk_core) begin
    row <= wheel_rd;
  end

  // Check the allocation against the tick that the scan has reached
  assign alloc_read = alloc_valid & alloc_timed;
  assign direct = alloc_check & (check_expiry == tick_now);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      alloc_check <= 1'b0;
      alloc_write <= 1'b0;
      alloc_merge <= 1'b0;
      alloc_held <= 1'b0;
      alloc_frame <= 1'b0;
    end else begin
      alloc_check <= alloc_read;
      alloc_write <= alloc_check & ~direct;
      alloc_merge <= alloc_write;
      alloc_held <= alloc_check;
      alloc_frame <= alloc_held;
    end
  end

  always_ff @(posedge clk_core) begin
    check_entry <= alloc_entry;
    check_expiry <= alloc_expiry;
    write_entry <= check_entry;
    write_row <= check_expiry[5:0];
    merge_entry <= write_entry;
    merge_row <= write_row;
  end

  // Decide every bit of the scanned row at once. The bit of an entry allocated in
  // this frame was read before its allocation wrote it, so it is masked and the
  // direct queue or the merge stands for it.
  always_comb begin
    for (int e = 0; e < 256; e++) begin
      scanned[e] = row[e] & ~(alloc_frame & (merge_entry == 8'(e)));
      active[e] = (filling[e] | live[e]) & timed[e] & (expiry[e][5:0] == scan_tick[5:0]);
      due[e] = expiry[e][9:6] == scan_tick[9:6];
      keep[e] = scanned[e] & active[e] & ~due[e];
      retire[e] = scan_write & scanned[e] & active[e] & due[e];
      write_bit[e] = write_entry == 8'(e);
      merge_bit[e] = alloc_merge & (merge_entry == 8'(e)) & (merge_row == scan_tick[5:0]);
      direct_bit[e] = direct & (check_entry == 8'(e));
      alloc_bit[e] = alloc_valid & (alloc_entry == 8'(e));
    end
  end

  // Share the wheel between allocation and scan by phase
  always_comb begin
    wheel_ce = 1'b0;
    wheel_we = 1'b0;
    wheel_addr = alloc_expiry[5:0];
    wheel_wd = keep | merge_bit;
    case (phase)
      2'd0: begin
        wheel_ce = alloc_read;
      end
      2'd1: begin
        wheel_ce = scan_read;
        wheel_addr = tick_advance ? tick_now[5:0] : scan_tick[5:0];
      end
      2'd2: begin
        wheel_ce = alloc_write;
        wheel_we = 1'b1;
        wheel_addr = write_row;
        wheel_wd = row | write_bit;
      end
      default: begin
        wheel_ce = scan_write;
        wheel_we = 1'b1;
        wheel_addr = scan_tick[5:0];
      end
    endcase
  end

  // Queue expiries until picked or released
  always_ff @(posedge clk_core) begin
    if (rst) begin
      queued <= '0;
    end else begin
      queued <= ((queued & ~picked) | retire | direct_bit) & ~release_start & ~alloc_bit;
    end
  end

  // Pick one live queued entry a cycle, holding those still filling. The group
  // summary is a cycle old, and retired entries mark their group at once to save
  // that cycle, so a pick can find its group empty and wait a cycle.
  assign candidates = queued & live;
  assign expire_queued = queued;

  pdcp_slice_first16 first_group (
    .bits  (group_busy),
    .any   (group_found),
    .index (group)
  );

  assign group_bits = candidates[16*group +: 16];

  pdcp_slice_first16 first_bit (
    .bits  (group_bits),
    .any   (bit_found),
    .index (bit_index)
  );

  always_comb begin
    for (int e = 0; e < 256; e++) begin
      picked[e] = group_found & bit_found & ({group, bit_index} == 8'(e));
    end
    for (int g = 0; g < 16; g++) begin
      group_busy_next[g] = |(candidates[16*g +: 16] & ~picked[16*g +: 16]) | |retire[16*g +: 16];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      group_busy <= '0;
      expire_valid <= 1'b0;
    end else begin
      group_busy <= group_busy_next;
      expire_valid <= group_found & bit_found;
    end
  end

  always_ff @(posedge clk_core) begin
    expire_entry <= {group, bit_index};
  end

endmodule
