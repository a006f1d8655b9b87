# Constraints of the small top

set period 952.4
if {[info exists ::env(CASE_PERIOD)]} {
    set period $::env(CASE_PERIOD)
}
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_axil -period [expr {2 * $period}] [get_ports clk_axil]
set_propagated_clock [all_clocks]
set_input_delay -clock clk_core 0 [get_ports data_in]
set_output_delay -clock clk_core 0 [get_ports data_out]
