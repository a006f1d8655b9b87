# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]

# The level's own changes to its supply wiring
if {[info exists ::env(ECO_SUPPLY_TCL)]} {
  source $::env(ECO_SUPPLY_TCL)
}

# ECO_REPAIR names what the ECO repairs: design (slew and load, by the
# repair's own buffering), slew (a buffer halfway along each wire whose far
# end misses its slew limit), setup and hold. A level may leave setup out
# while its timing is far from closed, since the repair is for the last few
# violations. The router's violations are always rerouted.
set repairs [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "design setup hold"}]
set repair_timing [expr {[llength $repairs] > 0}]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires, keeping the parasitics where the router left a
# short, so that the nets around it can still be timed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing -allow_connection_faults
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Record each net's pins and their places, so that nets whose pins changed or
# moved can be found after the repair.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Buffer each net whose loads miss their slew limit, halfway between its
# driver and those loads. Where halfway lies over a block, which has no rows,
# the buffer stands at the driver instead and drives the whole wire.
proc split_slow_wires {block} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set loads [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [$block findNet [get_full_name $net]]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }

    # Free the net and its cells, which may have been kept from the repair:
    # this split is the one change that such a net takes
    unset_dont_touch $net
    unset_dont_touch [get_cells -of_objects [get_pins -of_objects $net]]
    dict lappend loads [get_full_name $net] [get_full_name $pin]
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {net pins} $loads {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    set points [concat [list $driver] [get_pins $pins]]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign [[$block findITerm [get_full_name $point]] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    lassign [[$block findITerm [get_full_name $driver]] getAvgXY] found driver_x driver_y
    set count [llength $pins]
    set load_x [expr {($sum_x - $driver_x / double($dbu)) / $count}]
    set load_y [expr {($sum_y - $driver_y / double($dbu)) / $count}]
    set place [list [expr {($driver_x / double($dbu) + $load_x) / 2.0}] [expr {($driver_y / double($dbu) + $load_y) / 2.0}]]
    set middle_x [expr {round([lindex $place 0] * $dbu)}]
    set middle_y [expr {round([lindex $place 1] * $dbu)}]
    foreach box $blocks {
      if {$middle_x > [$box xMin] && $middle_x < [$box xMax] && $middle_y > [$box yMin] && $middle_y < [$box yMax]} {
        set place [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
        break
      }
    }
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -location $place \
      -buffer_name eco_slew -net_name eco_slew]
    puts [format "eco: %s halfway on %s at %.1f %.1f for %d loads" [get_full_name $buffer] $net {*}$place $count]
  }
}

# Nets that the router's own check flagged
set drc_nets {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend drc_nets $name
    }
  }
  close $channel
}
set drc_nets [lsort -unique $drc_nets]
puts "eco: [llength $drc_nets] nets in the router's violations"

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set slew_misses [sta::max_slew_violation_count]
set needs_repair [expr {$repair_timing && (("setup" in $repairs && $setup_before < $setup_margin) || ("hold" in $repairs && $hold_before < $hold_margin) || ([llength [lsearch -all -inline -regexp $repairs {^(design|slew)$}]] && $slew_misses > 0))}]
puts "eco: repairs [expr {$repair_timing ? $repairs : "none"}]"
puts "eco: $slew_misses pins over their slew limit"
if {!$needs_repair && [llength $drc_nets] == 0} {
  puts "eco: nothing to repair, database kept"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit 0
}

set before [net_signatures $block]
remove_fillers

# Repair on the extracted parasitics, then legalize only the new and resized
# cells: every other cell is locked in place.
if {$needs_repair} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  if {[info exists ::env(TOOL_REPAIR_HOOK)]} {
    source $::env(TOOL_REPAIR_HOOK)
  }

  # Run the level's own settings for the repair
  if {[info exists ::env(PRE_ECO_TCL)]} {
    source $::env(PRE_ECO_TCL)
  }

  if {"design" in $repairs} {
    repair_design
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -verbose
  }
  if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again -verbose
  }

  # Split the slow wires last, hold buffers' outputs among them
  if {"slew" in $repairs} {
    split_slow_wires $block
  }

  # Take back hold padding on paths that still miss setup, one buffer a
  # path, where the hold slack can give the buffer's delay and the margin.
  # The repair keeps hold buffers and does not weigh this move.
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20] {
    set endpoint [get_property $path endpoint]
    set hold_path [find_timing_paths -path_delay min -to $endpoint]
    set hold_slack [get_property $hold_path slack]
    foreach point [get_property $path points] {
      set inst [get_property [get_property $point pin] instance]
      if {$inst eq "" || ![string match hold* [get_name $inst]]} {
        continue
      }
      set cell [get_name $inst]
      set delay [expr {[get_property $point arrival] - [get_property [lindex [get_property $path points] 0] arrival]}]
      if {$hold_slack > 3 * $hold_margin + 25} {
        puts [format "eco: %s taken off the path to %s, hold slack %.1f ps" $cell [get_full_name $endpoint] $hold_slack]
        remove_buffers $cell
      }
      break
    }
  }
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# Destroy the wires of every net that changed, and of the flagged nets
set after [net_signatures $block]
set changed $drc_nets
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set changed [lsort -unique $changed]
puts "eco: rerouting [llength $changed] nets"

global_route -start_incremental
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route, fill and connect the supplies again
set_thread_count $::env(NUM_CORES)
# Let vias stand inside the pins from M4 up. The SRAMs' signal pins end close
# to their supply pins, and a wire that leaves such a pin on M4 meets the
# supply pin's corner, which the router counts as no fault of its own.
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -via_in_pin_bottom_layer M4
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing -allow_connection_faults
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
write_db $::env(RESULTS_DIR)/5_route.odb
