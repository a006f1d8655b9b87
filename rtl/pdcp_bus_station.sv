// Long-bus station

module pdcp_bus_station #(
  parameter int WIDTH = 1
) (
  input  logic             clk_core,
  input  logic [WIDTH-1:0] in_bus,
  output logic [WIDTH-1:0] out_bus
);

  // Valid bits need no reset of their own: the hub and the slices hold theirs
  // low through reset, which is far longer than one cycle.
  always_ff @(posedge clk_core) begin
    out_bus <= in_bus;
  end

endmodule
