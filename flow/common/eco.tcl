# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]

# Bar the cells that the platform leaves out. Loading the routed database
# clears the list, and hold repair otherwise reaches for HB1xp67 delay cells.
set_dont_use $::env(DONT_USE_CELLS)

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

# Parasitics of the routed wires. With ECO_EXTRACTION = openroad, the
# database goes as DEF through the open OpenROAD's extraction, in a session
# of its own, and its SPEF is read for every corner: on the top this reads
# long wires up to a fifth lighter than the layout tool's own extraction and
# moves hold slack by up to 12 ps, and it is the extraction that the
# project's timing is judged on. Otherwise the layout tool extracts, keeping
# the parasitics where the router left a short, so that the nets around it
# can still be timed.
proc load_parasitics {tag} {
  set how [expr {[info exists ::env(ECO_EXTRACTION)] ? $::env(ECO_EXTRACTION) : "internal"}]
  if {$how eq "internal"} {
    if {![info exists ::eco_corner_defined]} {
      define_process_corner -ext_model_index 0 X
      set ::eco_corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing -allow_connection_faults
    return
  }
  if {$how ne "openroad"} {
    error "eco: ECO_EXTRACTION is '$how', not internal or openroad"
  }
  set base $::env(RESULTS_DIR)/5_4_eco_$tag
  write_def $base.def
  set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)]
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  set script [open $base.tcl w]
  puts $script "# Written by flow/common/eco.tcl: extraction of the ECO's database"
  foreach lef $lefs { puts $script [list read_lef $lef] }
  puts $script [list read_def $base.def]
  puts $script "foreach {layer ohms} [list $cuts] { \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms }"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $script [list write_spef $base.spef]
  close $script
  file delete -force $base.spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $base.tcl > $base.log 2>@1} message]} {
    error "eco: the extraction of $tag stopped: $message (see $base.log)"
  }
  if {![file exists $base.spef]} {
    error "eco: the extraction of $tag wrote no SPEF (see $base.log)"
  }
  read_spef $base.spef
  puts "eco: parasitics of $tag from the open extraction ($base.spef)"
}
load_parasitics before

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ECO_INPUT_HOLD names the constraints' variable that holds a clock's
# arguments for the port budgets, a margin in ps and port patterns: the hold
# of those input ports is repaired that much tighter, and read as the
# constraints give it again before the repaired layout is timed. A level
# whose registers are balanced against a hardened block's at the slow corner
# reads its port inputs' hold better alone than with the block's registers in
# the clock's mean arrival.
set input_hold {}
if {[info exists ::env(ECO_INPUT_HOLD)]} {
  lassign $::env(ECO_INPUT_HOLD) hold_variable hold_extra
  if {![info exists ::$hold_variable]} {
    error "eco: the constraints set no $hold_variable, which ECO_INPUT_HOLD names"
  }
  set hold_inputs [get_ports -quiet -filter "direction == input" [lrange $::env(ECO_INPUT_HOLD) 2 end]]
  if {![llength $hold_inputs]} {
    error "eco: ECO_INPUT_HOLD names no input port"
  }
  set input_hold [list [set ::$hold_variable] $hold_inputs]
  set_input_delay {*}[lindex $input_hold 0] -min [expr {-double($hold_extra)}] $hold_inputs
  set hold_before [worst_slack -min]
  puts [format "eco: hold of %d inputs read %s ps tighter, hold %.1f ps" [llength $hold_inputs] $hold_extra $hold_before]
}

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

# Buffer each net whose loads miss their slew limit: a chain of buffers
# along an L-shaped path from its driver to its loads, at most
# ECO_SPLIT_LENGTH um of path apart (100 by default). The path runs along
# the driver's row first, or along its column first, whichever keeps every
# buffer off the blocks, which have no rows. Where neither does, one buffer
# stands at the driver and drives the whole wire.
proc point_in_blocks {blocks dbu x y} {
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach box $blocks {
    if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc path_points {from corner to count} {
  lassign $from x0 y0
  lassign $corner x1 y1
  lassign $to x2 y2
  set first [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set total [expr {$first + abs($x2 - $x1) + abs($y2 - $y1)}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set s [expr {$total * $k / double($count + 1)}]
    if {$s <= $first && $first > 0} {
      set f [expr {$s / $first}]
      lappend points [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
    } else {
      set rest [expr {$total - $first}]
      set f [expr {$rest > 0 ? ($s - $first) / $rest : 1.0}]
      lappend points [list [expr {$x1 + ($x2 - $x1) * $f}] [expr {$y1 + ($y2 - $y1) * $f}]]
    }
  }
  return $points
}

set ::split_places [dict create]
proc split_slow_wires {block} {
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
  split_loads $block $loads
}

# Buffer the long wires of the paths that miss setup by more than
# ECO_SPLIT_SETUP_SLACK (ps) in the same way: each net on such a path whose
# load lies more than ECO_SPLIT_LENGTH um from its driver. The repair
# strings buffers of drive 2 along such wires, and one of them drove 250 um
# of a scan input's wire to a slice (top run 49).
proc split_setup_wires {block} {
  set piece [expr {[info exists ::env(ECO_SPLIT_LENGTH)] ? $::env(ECO_SPLIT_LENGTH) : 100.0}]
  set dbu [$block getDbUnitsPerMicron]

  # Take out the repair's buffers that drive one load within 10 um and
  # serve neither a long wire nor hold: three of them in a row added 100 ps
  # to a scan input's path (top run 51).
  set idle {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SPLIT_SETUP_SLACK) -group_path_count 100] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL" || [$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]] \
          || [string match hold* $name] || $name in $idle} {
        continue
      }
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set sinks [lmap iterm [[$output getNet] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
      if {[llength $sinks] != 1 || [llength [[$output getNet] getBTerms]]} {
        continue
      }
      lassign [$output getAvgXY] found x0 y0
      lassign [[lindex $sinks 0] getAvgXY] found x1 y1
      if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) < 10.0} {
        lappend idle $name
      }
    }
  }

  # Name each buffer alone, since an empty or unmatched list would take out
  # every buffer of the design
  set count_before [llength [$block getInsts]]
  set removed 0
  foreach name $idle {
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[llength [get_cells -quiet $pattern]] == 1} {
      remove_buffers $pattern
      incr removed
    }
  }
  if {[llength [$block getInsts]] != $count_before - $removed} {
    error "eco: taking out $removed idle buffers removed [expr {$count_before - [llength [$block getInsts]]}] cells"
  }
  puts "eco: $removed idle buffers taken off paths short of setup"

  set loads [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SPLIT_SETUP_SLACK) -group_path_count 100] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} {
        continue
      }
      lassign [[$block findITerm [get_full_name $driver]] getAvgXY] found dx dy
      lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) <= $piece} {
        continue
      }
      if {[dict exists $loads [get_full_name $net]] && [get_full_name $pin] in [dict get $loads [get_full_name $net]]} {
        continue
      }

      # Leave the loads that are kept from every change, such as clock taps
      set load [$block findITerm [get_full_name $pin]]
      if {$load ne "NULL" && [[$load getInst] isDoNotTouch]} {
        continue
      }
      unset_dont_touch $net
      dict lappend loads [get_full_name $net] [get_full_name $pin]
    }
  }
  puts "eco: [dict size $loads] long wires on paths short of setup"
  split_loads $block $loads

  # Drive each block input on such a path from a strong buffer beside the
  # pin. A slice's setup arc grows with the pin's slew, from 52 ps at 50 ps
  # to 85 ps behind a drive-3 buffer (top run 49).
  set pins {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SPLIT_SETUP_SLACK) -group_path_count 100] {
    set pin [get_property [lindex [get_property $path points] end] pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || [get_full_name $pin] in $pins
        || [[$iterm getNet] isDoNotTouch]} {
      continue
    }
    lappend pins [get_full_name $pin]
    lassign [$iterm getAvgXY] found x y
    set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list [get_full_name $pin]] -location $place \
      -buffer_name eco_pin -net_name eco_pin]
    dict set ::split_places [get_full_name $buffer] $place
    puts [format "eco: %s drives %s" [get_full_name $buffer] [get_full_name $pin]]
  }
}

# Take out buffers that lead a wire far off its way and back: a buffer
# with one load whose wires run more than ECO_DETOUR_LENGTH um further than
# its driver's straight line to that load. Earlier repairs left one 115 um
# away from both ends of its wire, and the two wires to it then shared the
# last free track of a channel and shorted once rerouted (top run 63).
proc remove_detours {block} {
  set limit [expr {$::env(ECO_DETOUR_LENGTH) * [$block getDbUnitsPerMicron]}]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [string match hold* $name]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[[$output getNet] getSigType] eq "CLOCK" || [llength [[$output getNet] getBTerms]]
        || [llength [[$input getNet] getBTerms]]} {
      continue
    }
    set drivers [lmap iterm [[$input getNet] getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}]
    set sinks [lmap iterm [[$output getNet] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    if {[llength $drivers] != 1 || [llength $sinks] != 1} {
      continue
    }
    lassign [[lindex $drivers 0] getAvgXY] found xd yd
    lassign [$input getAvgXY] found xb yb
    lassign [[lindex $sinks 0] getAvgXY] found xs ys
    set way [expr {abs($xb - $xd) + abs($yb - $yd) + abs($xs - $xb) + abs($ys - $yb)}]
    set straight [expr {abs($xs - $xd) + abs($ys - $yd)}]
    if {$way - $straight > $limit} {
      puts [format "eco: %s taken out, %.0f um of wire for %.0f um" $name \
        [expr {$way / double([$block getDbUnitsPerMicron])}] [expr {$straight / double([$block getDbUnitsPerMicron])}]]
      lappend names $name
    }
  }

  # Name each buffer alone, since an empty or unmatched list would take out
  # every buffer of the design
  foreach name $names {
    remove_buffers [string map {[ \\[ ] \\]} $name]
  }
  puts "eco: [llength $names] buffers taken off detours"
}

proc split_loads {block loads} {
  set piece [expr {[info exists ::env(ECO_SPLIT_LENGTH)] ? $::env(ECO_SPLIT_LENGTH) : 100.0}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {net pins} $loads {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    lassign [[$block findITerm [get_full_name $driver]] getAvgXY] found dx dy
    set from [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins $pins] {
      lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    set count [llength $pins]
    set to [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set buffers [expr {max(1, int(ceil($length / $piece)) - 1)}]

    # The path's points, from the driver towards the loads
    set points {}
    foreach corner [list [list [lindex $to 0] [lindex $from 1]] [list [lindex $from 0] [lindex $to 1]]] {
      set candidate [path_points $from $corner $to $buffers]
      set clear 1
      foreach point $candidate {
        if {[point_in_blocks $blocks $dbu {*}$point]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set points $candidate
        break
      }
    }
    if {[llength $points] == 0} {
      set points [list $from]
      puts [format "eco: no clear path for %s, one buffer at its driver" $net]
    }

    # Insert from the loads back to the driver, each buffer driving the next
    set targets $pins
    foreach point [lreverse $points] {
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $targets -location $point \
        -buffer_name eco_slew -net_name eco_slew]
      set targets [list [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]]
      dict set ::split_places [get_full_name $buffer] $point
      puts [format "eco: %s on %s at %.1f %.1f" [get_full_name $buffer] $net {*}$point]
    }
    puts [format "eco: %s split by %d buffers over %.0f um for %d loads" $net [llength $points] $length $count]
  }
}

# Destroy the wires of every net that changed, and of the flagged nets, and
# route them again; then fill and connect the supplies again
proc reroute_changed {block before flagged tag} {
  set after [net_signatures $block]
  set changed $flagged
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  set changed [lsort -unique $changed]
  puts "eco: $tag, rerouting [llength $changed] nets"

  global_route -start_incremental
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set_thread_count $::env(NUM_CORES)
  # Let vias stand inside the pins from M4 up. The SRAMs' signal pins end
  # close to their supply pins, and a wire that leaves such a pin on M4 meets
  # the supply pin's corner, which the router counts as no fault of its own.
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -via_in_pin_bottom_layer M4
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Legalize the new cells with every other cell locked in place, and report
# the split buffers that legalizing moved far from their planned places
proc legalize_new {block locked} {
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set dbu [$block getDbUnitsPerMicron]
  dict for {name place} $::split_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set moved [expr {abs($x / double($dbu) - [lindex $place 0]) + abs($y / double($dbu) - [lindex $place 1])}]
    if {$moved > 20.0} {
      puts [format "eco: %s legalized %.1f um from its planned place" $name $moved]
    }
  }
  set ::split_places [dict create]
}

proc lock_placed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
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

# Hold padding comes off paths whose setup slack is under ECO_TAKEBACK_SLACK
# (0 by default) where the hold slack exceeds ECO_TAKEBACK_HOLD. The flow's
# hold repair pads port inputs against a view of both corners at once, and
# the padding then costs setup at the slow corner that the fast corner's
# hold does not need.
set takeback_slack [expr {[info exists ::env(ECO_TAKEBACK_SLACK)] ? $::env(ECO_TAKEBACK_SLACK) : 0}]
set takeback_hold [expr {[info exists ::env(ECO_TAKEBACK_HOLD)] ? $::env(ECO_TAKEBACK_HOLD) : 3 * $hold_margin + 25}]
set needs_repair [expr {$repair_timing && (("setup" in $repairs && $setup_before < max($setup_margin, $takeback_slack)) || ("hold" in $repairs && $hold_before < $hold_margin) || ([llength [lsearch -all -inline -regexp $repairs {^(design|slew)$}]] && $slew_misses > 0))}]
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
  set locked [lock_placed $block]
  if {[info exists ::env(TOOL_REPAIR_HOOK)]} {
    source $::env(TOOL_REPAIR_HOOK)
  }

  # Run the level's own settings for the repair
  if {[info exists ::env(PRE_ECO_TCL)]} {
    source $::env(PRE_ECO_TCL)
  }

  if {[info exists ::env(ECO_DETOUR_LENGTH)]} {
    remove_detours $block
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
  if {[info exists ::env(ECO_SPLIT_SETUP_SLACK)]} {
    split_setup_wires $block

    # Repair setup once more, since the repair above ran before the
    # splits. Alone it did not mend a scan input's wire to a slice, 33 ps
    # short behind drive-2 and drive-3 buffers (top runs 65 and 66).
    if {"setup" in $repairs} {
      repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -verbose
    }
  }

  # Take back hold padding on paths short of setup, one buffer a path, where
  # the hold slack can give the buffer's delay and the margin. The repair
  # keeps hold buffers and does not weigh this move.
  # Time each endpoint afresh, since a buffer taken off one path can lie on
  # the next.
  set endpoints [lmap path [find_timing_paths -path_delay max -slack_max $takeback_slack -group_path_count 200] {
    get_property $path endpoint
  }]

  # Add the paths from the inputs named in ECO_TAKEBACK_FROM, whatever their
  # setup slack here, for inputs that the parent drives over long wires
  set forced [dict create]
  if {[info exists ::env(ECO_TAKEBACK_FROM)]} {
    foreach port [get_ports -quiet $::env(ECO_TAKEBACK_FROM)] {
      if {[get_property $port direction] ne "input"} {
        continue
      }
      foreach path [find_timing_paths -path_delay max -from $port -group_path_count 10] {
        lappend endpoints [get_property $path endpoint]
        dict set forced [get_full_name [get_property $path endpoint]] 1
      }
    }
  }
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
    if {[get_property $path slack] >= $takeback_slack && ![dict exists $forced [get_full_name $endpoint]]} {
      continue
    }
    set hold_path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
    set hold_slack [get_property $hold_path slack]
    foreach point [get_property $path points] {
      set inst [get_property [get_property $point pin] instance]
      if {$inst eq "" || ![string match hold* [get_name $inst]]} {
        continue
      }
      set cell [get_name $inst]

      # Keep the buffer that stands alone between an input port and its logic
      set input_net [get_nets -of_objects [get_pins $cell/A]]
      if {[llength [get_ports -quiet -of_objects $input_net]]} {
        puts [format "eco: %s kept on the path to %s, the only buffer of its port" $cell [get_full_name $endpoint]]
        break
      }

      # Weigh the buffer's own delay on the hold path against the margin
      set arrivals {}
      foreach hold_point [get_property $hold_path points] {
        if {[get_full_name [get_property [get_property $hold_point pin] instance]] eq [get_full_name $inst]} {
          lappend arrivals [get_property $hold_point arrival]
        }
      }
      if {[llength $arrivals] != 2} {
        break
      }
      set delay [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
      if {$hold_slack > $takeback_hold && $hold_slack - $delay >= $hold_margin} {
        puts [format "eco: %s taken off the path to %s, hold slack %.1f ps, its delay %.1f ps" \
          $cell [get_full_name $endpoint] $hold_slack $delay]
        remove_buffers $cell
      }
      break
    }
  }
  legalize_new $block $locked
}

# Read the inputs' hold as the constraints give it, whose minimum input
# delay is 0
if {[llength $input_hold]} {
  set_input_delay {*}[lindex $input_hold 0] -min 0 [lindex $input_hold 1]
}
reroute_changed $block $before $drc_nets "round 1"
load_parasitics after
puts [format "eco: after round 1, setup %.1f ps, hold %.1f ps, %d pins over their slew limit" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]

# Further rounds split the wires that still miss their slew limit once
# routed, such as those whose buffers legalizing moved far, and repair the
# hold misses that the routed hold buffers left: after legalizing and
# routing, hold read -19 ps where the repair had left +15 (top run 49).
set rounds [expr {[info exists ::env(ECO_SLEW_ROUNDS)] ? $::env(ECO_SLEW_ROUNDS) : 1}]
for {set round 2} {$round <= $rounds} {incr round} {
  set slew_left [expr {"slew" in $repairs && [sta::max_slew_violation_count] > 0}]
  set hold_left [expr {"hold" in $repairs && [worst_slack -min] < 0}]
  if {!$slew_left && !$hold_left} {
    break
  }
  set before [net_signatures $block]
  remove_fillers
  set locked [lock_placed $block]
  if {$slew_left} {
    split_slow_wires $block
  }
  if {$hold_left} {
    set late_margin [expr {[info exists ::env(ECO_LATE_HOLD_MARGIN)] ? $::env(ECO_LATE_HOLD_MARGIN) : $hold_margin}]
    repair_timing -hold -hold_margin $late_margin -skip_cell_moves -skip_placing_again -verbose
  }
  legalize_new $block $locked
  reroute_changed $block $before {} "round $round"
  load_parasitics after$round
  puts [format "eco: after round %d, setup %.1f ps, hold %.1f ps, %d pins over their slew limit" \
    $round [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]
}
write_db $::env(RESULTS_DIR)/5_route.odb
