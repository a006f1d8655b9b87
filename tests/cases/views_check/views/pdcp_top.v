// Small block for the views check cases

module pdcp_top (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;

  wire launch_n;
  wire middle;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_core), .D(data_in), .QN(launch_n));
  BUFx2_ASAP7_75t_R middle_buffer (.A(launch_n), .Y(middle));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_core), .D(middle), .QN(data_out));
endmodule
