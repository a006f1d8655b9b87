// Small slice for the flat timing cases

module pdcp_slice (clk_core, d_in, q_out);
  input clk_core;
  input d_in;
  output q_out;

  wire d_n;
  wire q_n;
  wire held_n;

  INVx1_ASAP7_75t_R in_inv (.A(d_in), .Y(d_n));
  DFFHQNx1_ASAP7_75t_R state (.CLK(clk_core), .D(d_n), .QN(q_n));
  DFFHQNx1_ASAP7_75t_R held (.CLK(clk_core), .D(q_n), .QN(held_n));
  BUFx2_ASAP7_75t_R out_buf (.A(held_n), .Y(q_out));
endmodule
