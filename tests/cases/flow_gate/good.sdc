# Flow gate case constraints

create_clock -name clk_core -period 952.4 [get_ports clk_core]
set_input_delay 380 -clock clk_core [get_ports a_in]
set_output_delay 380 -clock clk_core [get_ports a_out]
