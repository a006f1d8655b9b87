// Hub frame counter

module pdcp_hub_frame (
  input  logic       clk_core,
  input  logic       rst,
  input  logic       rst_early,
  output logic [1:0] frame_now,
  output logic [1:0] spine_frame
);

  // Count the frame from the first cycle out of reset
  always_ff @(posedge clk_core) begin
    if (rst) begin
      frame_now <= 2'd0;
    end else begin
      frame_now <= frame_now + 2'd1;
    end
  end

  // Run the spine copy one cycle ahead. Its reset ends a cycle earlier,
  // because every slice sees the spine one cycle late.
  always_ff @(posedge clk_core) begin
    if (rst_early) begin
      spine_frame <= 2'd0;
    end else begin
      spine_frame <= spine_frame + 2'd1;
    end
  end

endmodule
