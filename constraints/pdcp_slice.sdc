# pdcp_slice timing constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "pdcp_slice.sdc: SIGNOFF_MODE is func or shift, not $mode"
}

# Clock
if {$mode eq "func"} {
    set period 952.4
} else {
    set period 10000.0
}
create_clock -name clk_core -period $period [get_ports clk_core]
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

# The fakeram views are typical only, so the SRAMs get twice the derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    set views [get_lib_cells -quiet */$macro]
    if {[llength $views]} {
        set_timing_derate -early -cell_delay 0.90 $views
        set_timing_derate -late -cell_delay 1.10 $views
    }
}

# Test pins
# The flow may set SDC_SCAN_FREE to 1 to leave both pins free, so that repair sees shift and capture paths at once.
set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]
set test_level [expr {$mode eq "shift" ? 1 : 0}]
if {!$scan_free} {
    # Hold scan_en at its level for the mode: low in function, high while the chains shift.
    set_case_analysis $test_level [get_ports scan_en]
}

# Drivers and loads
# Timing views are written with SDC_WITHOUT_DRIVERS set to 1, because a view counts the clock port's driver into
# every arc and would hide hold misses at the top.
if {!([info exists ::env(SDC_WITHOUT_DRIVERS)] && $::env(SDC_WITHOUT_DRIVERS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

set clock [at_mean_arrival clk_core]
set arrival 650
set departure [expr {$period - 250}]

proc slice_budget {clock arrival departure patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $arrival $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $departure $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# Spine from the hub
slice_budget $clock $arrival $departure {ing_* tick_* frame*}

# Leg A command channel and westbound bus
slice_budget $clock $arrival $departure a_*

# Leg B command channel and westbound bus
slice_budget $clock $arrival $departure b_*

# Reset pipeline and slice number
slice_budget $clock $arrival $departure {rst_core slice_id*}

# Scan chains
slice_budget $clock $arrival $departure {scan_in* scan_out*}
