// Reset pipeline

module pdcp_reset_pipe #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [DEPTH-1:0] stage;

  // Shift the reset through plain flops
  always_ff @(posedge clk) begin
    stage[0] <= rst_in;
    for (int k = 1; k < DEPTH; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  assign rst_out = stage[DEPTH-1];

endmodule
