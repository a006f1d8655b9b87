// Find first set of 16

module pdcp_slice_first16 (
  input  logic [15:0] bits,
  output logic        any,
  output logic [3:0]  index
);

  logic [3:0]      nibble_any;
  logic [3:0][1:0] nibble_index;
  logic [1:0]      high;

  // Encode each nibble, then the first nibble
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      nibble_any[n] = |bits[4*n +: 4];
      nibble_index[n][1] = ~bits[4*n] & ~bits[4*n+1];
      nibble_index[n][0] = ~bits[4*n] & (bits[4*n+1] | ~bits[4*n+2]);
    end
    high[1] = ~nibble_any[0] & ~nibble_any[1];
    high[0] = ~nibble_any[0] & (nibble_any[1] | ~nibble_any[2]);
  end

  assign any = |nibble_any;
  assign index = {high, nibble_index[high]};

endmodule
