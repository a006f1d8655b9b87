// Westbound bus merge

module pdcp_bus_merge #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] merged
);

  // Only the polled slice drives its bus, so an OR joins them
  assign merged = first | second;

endmodule
