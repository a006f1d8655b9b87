# pdcp_top constraints, func mode, slow corner, for the check cases

set_units -time ps -capacitance fF
set_operating_conditions -analysis_type on_chip_variation

# Clocks
create_clock -name clk_core -period 300 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core data_in}]
set_load 4 [get_ports data_out]

# Port budgets
set_input_delay -clock clk_core -max 100 [get_ports data_inn]
set_input_delay -clock clk_core -min 40 [get_ports data_inn]
set_output_delay -clock clk_core -max 100 [get_ports data_out]
set_output_delay -clock clk_core -min 0 [get_ports data_out]
