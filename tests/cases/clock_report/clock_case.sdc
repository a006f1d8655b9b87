# Clock case constraints

create_clock -name clk_core -period 952.4 [get_ports clk_core]
set_input_delay -clock clk_core 100 [get_ports data_in]
set_output_delay -clock clk_core 100 [get_ports data_out]
