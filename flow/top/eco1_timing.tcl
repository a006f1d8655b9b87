# ECO 1 timing repair, one mode a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO1_TIMING_IN)
set block [ord::get_db_block]
source $::env(DESIGN_DIR)/eco1_procs.tcl
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set mode $::env(SIGNOFF_MODE)
set tag [file rootname $::env(ECO1_TIMING_OUT)]

# Time the mode as the sign-off does: its own period, and scan_en and
# scan_mode held at the mode's levels. The flow's own runs leave both pins
# free, which times the reset's test-mode bound at the function's period.
set ::env(SDC_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires in the open extraction, in a session of its own,
# as the released ECO does
proc extract {block name} {
  set base $::env(RESULTS_DIR)/$name
  write_def $base.def
  set script [open $base.tcl w]
  puts $script "# Extraction of the ECO's database"
  foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $base.def]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      puts $script "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
    }
  }
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $script [list write_spef $base.spef]
  close $script
  file delete -force $base.spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $base.tcl > $base.log 2>@1} message]} {
    error "eco1: the extraction stopped: $message (see $base.log)"
  }
  read_spef $base.spef
}

# The cells that the ECO added, and the pins that it reconnected
set added {}
set listed [split [string trim [read [open $::env(RESULTS_DIR)/[file rootname $::env(ECO1_TIMING_IN)].cells]]] "\n"]
foreach name $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: listed cell $name is not in the database"
  }
  lappend added $inst
}
set names_before [lmap inst [$block getInsts] {$inst getName}]
set endpoints {}
foreach inst $added {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
foreach pattern {{u_regs.access_rdata*/D} {u_regs.freed_dropped\[15\]*/SI}} {
  lappend endpoints [get_pins $pattern]
}
set endpoints [concat {*}$endpoints]
puts "eco1: $mode, [llength $added] added cells, [llength $endpoints] endpoints of their paths"

proc report_slacks {label endpoints} {
  foreach corner [sta::corners] {
    set corner_name [$corner name]
    set setup_all [worst_slack -max -corner $corner_name]
    set hold_all [worst_slack -min -corner $corner_name]
    set setup_eco [get_property [lindex [find_timing_paths -path_delay max -corner $corner_name -to $endpoints] 0] slack]
    set hold_eco [get_property [lindex [find_timing_paths -path_delay min -corner $corner_name -to $endpoints] 0] slack]
    puts [format "eco1: %s %s %s: setup %.1f ps (ECO paths %.1f), hold %.1f ps (ECO paths %.1f)" \
      $::mode $corner_name $label $setup_all $setup_eco $hold_all $hold_eco]
  }
  puts "eco1: $label, [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their load limit"
}

extract $block ${tag}_before
report_slacks before $endpoints
foreach corner [sta::corners] {
  report_checks -path_delay max -corner [$corner name] -to $endpoints -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner [$corner name] -to $endpoints -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Repair only what the ECO touched: every other cell and net is kept as released
set kept_cells [lmap inst [$block getInsts] {
  if {$inst in $added || [[$inst getMaster] isFiller]} continue
  $inst getName
}]
set_dont_touch [get_cells $kept_cells]
set new_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      lappend new_nets [$net getName]
    }
  }
}
set new_nets [lsort -unique $new_nets]
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $new_nets} {
    continue
  }
  lappend touched [$net getName]
}
set_dont_touch [get_nets $touched]

proc cell_count {block} {
  llength [lmap inst [$block getInsts] {if {[[$inst getMaster] isFiller]} continue; set inst}]
}
set count_before [cell_count $block]

# Repair in rounds on the routed and extracted wires, each new buffer
# routed before the next round reads its delay
proc misses {endpoints} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $endpoints] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $endpoints] 0] slack]
  list [expr {$setup < $::env(ECO1_SETUP_MARGIN)}] [expr {$hold < $::env(ECO1_HOLD_MARGIN)}] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}
for {set round 1} {$round <= $::env(ECO1_ROUNDS)} {incr round} {
  lassign [misses $endpoints] setup_miss hold_miss electrical_miss
  if {!$setup_miss && !$hold_miss && !$electrical_miss} {
    puts "eco1: $mode needs no repair in round $round"
    break
  }
  set before [net_pins $block]
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_design
  if {$setup_miss} {
    repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -verbose
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN) -skip_cell_moves -skip_placing_again -verbose
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  puts "eco1: after round $round the repair has added [expr {[cell_count $block] - $count_before}] cells"
  reroute_changed $block $before ${tag}_$round
  extract $block ${tag}_$round
  report_slacks "round $round" $endpoints
  report_checks -path_delay max -to $endpoints -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
# List the repair's cells with the others
set known [dict create]
foreach name $names_before {
  dict set known $name 1
}
set list [open $::env(RESULTS_DIR)/$tag.cells w]
foreach name $listed {
  puts $list $name
}
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]] && ![[$inst getMaster] isFiller]} {
    puts $list [$inst getName]
    lappend added $inst
    incr repaired
  }
}
close $list
puts "eco1: $mode added $repaired cells in its repair, [llength $added] new cells in all"

# Show that no new cell lies on a path from the reset ports, whose test-mode
# bound through the synchronizers the released ECO reads at the function's
# period
set pins [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]]]
set reset_paths [find_timing_paths -from [get_ports {rst_core_n rst_axil_n}] -through $pins -group_path_count 10]
puts "eco1: $mode, [llength $reset_paths] paths from the reset ports through a new cell"
if {[llength $reset_paths]} {
  error "eco1: new cells lie on the reset's paths"
}
write_db $::env(RESULTS_DIR)/$::env(ECO1_TIMING_OUT)
