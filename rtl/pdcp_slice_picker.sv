// Pipelined entry picker

module pdcp_slice_picker #(
  parameter bit CHECK = 1'b0
) (
  input  logic         clk_core,
  input  logic         rst,
  input  logic [255:0] candidates,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         drop_valid,
  input  logic [7:0]   drop_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         take,
  output logic         pick_valid,
  output logic [7:0]   pick_index
);

  logic [15:0]      group_any;
  logic [15:0][3:0] group_index;
  logic [15:0]      stage_any;
  logic [15:0][3:0] stage_index;
  logic             stage_valid;
  logic             found;
  logic [3:0]       first_group;
  logic             ready_valid;
  logic [7:0]       ready_index;
  logic             ready_stale;

  // Find the first candidate of each group
  for (genvar g = 0; g < 16; g++) begin : group
    pdcp_slice_first16 first (
      .bits  (candidates[16*g +: 16]),
      .any   (group_any[g]),
      .index (group_index[g])
    );
  end

  always_ff @(posedge clk_core) begin
    stage_any <= group_any;
    stage_index <= group_index;
  end

  // Drop the stage after a take, because it sampled the candidates before the take cleared them
  always_ff @(posedge clk_core) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= ~take;
    end
  end

  // Pick the first group
  pdcp_slice_first16 first_of_groups (
    .bits  (stage_any),
    .any   (found),
    .index (first_group)
  );

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ready_valid <= 1'b0;
    end else if (ready_valid) begin
      ready_valid <= ~take & ~ready_stale;
    end else begin
      ready_valid <= stage_valid & found & ~take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (~ready_valid) begin
      ready_index <= {first_group, stage_index[first_group]};
    end
  end

  // Where candidates can also be cleared by others, confirm the pick a cycle after
  // loading it. The flopped lookup misses a clear in its own cycle, so that clear
  // is compared apart.
  if (CHECK) begin : checked
    logic ready_checked;
    logic ready_live;
    logic ready_dropped;

    always_ff @(posedge clk_core) begin
      if (rst) begin
        ready_checked <= 1'b0;
      end else begin
        ready_checked <= ready_valid & ~take & ~ready_stale;
      end
      ready_live <= candidates[ready_index];
      ready_dropped <= drop_valid & (drop_index == ready_index);
    end

    assign ready_stale = ready_checked & (~ready_live | ready_dropped);
    assign pick_valid = ready_checked & ready_live & ~ready_dropped;
  end else begin : unchecked
    assign ready_stale = 1'b0;
    assign pick_valid = ready_valid;
  end

  assign pick_index = ready_index;

endmodule
