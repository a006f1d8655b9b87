# pdcp_top timing constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "pdcp_top.sdc: SIGNOFF_MODE is func or shift, not $mode"
}

# Clocks
if {$mode eq "func"} {
    set core_period 952.4
    set axil_period 1904.8
} else {
    set core_period 10000.0
    set axil_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_axil is clk_core divided by two outside the block, rising with every other core edge. No path joins the two
# clock ports inside the block, so a generated clock would have no source to trace: it is a clock of its own,
# aligned with clk_core at time zero and timed together with it.
create_clock -name clk_axil -period $axil_period [get_ports clk_axil]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# The flow may set SDC_SCAN_FREE to 1 to leave both pins free, so that repair sees shift and capture paths at once.
set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]
set test_level [expr {$mode eq "shift" ? 1 : 0}]
if {!$scan_free} {
    # Hold scan_mode at its level for the mode: low in function, high in every test mode.
    set_case_analysis $test_level [get_ports scan_mode]
    # Hold scan_en at its level for the mode: low in function, high while the chains shift.
    set_case_analysis $test_level [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

proc port_budget {clock latest patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $latest $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $latest $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

set core_clock [at_mean_arrival clk_core]
set axil_clock [at_mean_arrival clk_axil]

# PDCP and leg A, west edge
port_budget $core_clock 380 pdcp_*
port_budget $core_clock 380 lega_*

# Leg B, north edge
port_budget $core_clock 520 legb_*

# AXI4-Lite, west edge
port_budget $axil_clock 860 axil_*

# Scan chains
# Scan ports carry nothing outside shift, so they get a fifth of the period. The last chain runs on clk_axil.
set chains [llength [get_ports scan_in*]]
set last [expr {$chains - 1}]
set core_chains {}
for {set chain 0} {$chain < $last} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core_clock [expr {0.2 * $core_period}] $core_chains
port_budget $axil_clock [expr {0.2 * $axil_period}] [list "scan_in\[$last\]" "scan_out\[$last\]"]

# Resets
# Keep the clear pins apart from the data pins: two bounds from one port do not
# stack, and the later one would replace the other on every endpoint.
set clear_pins [all_registers -async_pins]
set clear_names [dict create]
foreach pin $clear_pins {
    dict set clear_names [get_full_name $pin] 1
}
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {![dict exists $clear_names [get_full_name $pin]]} {
        lappend data_pins $pin
    }
}
foreach reset {rst_core_n rst_axil_n} {
    # Test modes take the reset past its synchronizers straight to the flops behind them, as far as the AXI4-Lite
    # slave at the west edge. The reset changes only between tests there, so the path gets the share of the period
    # that the scan ports leave.
    set_max_delay -ignore_clock_latency [expr {0.8 * $core_period}] -from [get_ports $reset] -to $data_pins
    # The reset is asserted asynchronously and enters the asynchronous clear of its synchronizers, so that wire is
    # bounded instead of timed against a clock.
    set_max_delay -ignore_clock_latency 400 -from [get_ports $reset] -to $clear_pins
    # Drop the hold check of the asynchronous reset, whose synchronizer takes any arrival.
    set_false_path -hold -from [get_ports $reset]
    if {$mode eq "shift"} {
        # While the chains shift, the tester holds the reset and changes it only between tests, at a core clock
        # edge at the port. The bounds above time it from that edge, so it starts there, with no delay of its own
        # and no tree latency. Without a clock, the AXI4-Lite slave's flop that takes the core reset's clk_axil
        # copy, whose data in test modes comes from the pin alone, would be an endpoint that no clocked path reaches.
        set_input_delay -clock clk_core 0 [get_ports $reset]
    }
}
