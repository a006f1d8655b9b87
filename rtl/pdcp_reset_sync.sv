// Reset synchronizer

module pdcp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out
);

  logic [1:0] stage_n;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_n <= 2'b00;
    end else begin
      stage_n <= {stage_n[0], 1'b1};
    end
  end

  // Take the reset straight from the pin in test modes, so that it stays controllable
  assign rst_out = scan_mode ? !rst_in_n : !stage_n[1];

endmodule
