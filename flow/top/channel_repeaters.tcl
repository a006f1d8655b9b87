# Channel repeaters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_cell BUFx12f_ASAP7_75t_SL
set repeater_reach 110.0
set row_height 0.27

# Look up each merge region's box, in microns
set boxes [dict create]
foreach region [$block getRegions] {
  if {[regexp {^merge_([ab])_(\d+)$} [$region getName] -> leg column]} {
    set box [lindex [$region getBoundaries] 0]
    dict set boxes "$leg $column" [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[dict size $boxes] == 0} {
  error "channel repeaters: no merge regions"
}
set hub_edge [expr {[[lindex [[[$block findGroup hub] getRegion] getBoundaries] 0] xMax] / double($dbu)}]

# Put a repeater on the channel's rows near its place, the repeaters of one
# place filling the rows in turn, and hold it there through global placement.
# The four rows along each slice edge are cut by the macros' halo.
set stations [dict create]
proc hold_channel_repeater {block buffer x box} {
  upvar 1 stations stations row_height row_height
  lassign $box - y0 - y1

  # Join the merge region under the place, or the nearest one along the
  # channel: cells of no group are kept out of the regions, and a repeater
  # between two regions was pushed into the spine.
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance ""
  foreach region [$block getRegions] {
    if {![regexp {^merge_} [$region getName]]} {
      continue
    }
    set region_box [lindex [$region getBoundaries] 0]
    set rx0 [expr {[$region_box xMin] / double($dbu)}]
    set rx1 [expr {[$region_box xMax] / double($dbu)}]
    set ry0 [expr {[$region_box yMin] / double($dbu)}]
    if {abs($ry0 - $y0) > 1.0} {
      continue
    }
    set distance [expr {$x < $rx0 ? $rx0 - $x : ($x > $rx1 ? $x - $rx1 : 0.0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $region
      set best_distance $distance
      set best_x [expr {min(max($x, $rx0 + 2.0), $rx1 - 12.0)}]
    }
  }
  if {$best ne ""} {
    set x $best_x
    [lindex [$best getGroups] 0] addInst [$block findInst [get_full_name $buffer]]
  }
  set row_count [expr {int(($y1 - $y0) / $row_height) - 8}]
  set key [format "%.0f %.0f" $x $y0]
  set count [expr {[dict exists $stations $key] ? [dict get $stations $key] : 0}]
  dict set stations $key [expr {$count + 1}]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setLocation [expr {round(($x + ($count / $row_count) * 1.62) * $dbu)}] \
    [expr {round(($y0 + (4 + $count % $row_count) * $row_height) * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Repeat a net between two places along a channel, ahead of the given loads
set repeaters {}
set kept_nets {}
set index 0
proc repeat_along {block loads from_x to_x box} {
  upvar 1 repeaters repeaters kept_nets kept_nets index index repeater_cell repeater_cell repeater_reach repeater_reach \
    stations stations row_height row_height
  set pieces [expr {int(ceil(abs($from_x - $to_x) / $repeater_reach))}]
  set downstream $loads
  for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
    set place_x [expr {$from_x + ($to_x - $from_x) * $piece / double($pieces)}]
    set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $downstream -location [list $place_x [lindex $box 1]] \
      -buffer_name channel_repeater_$index -net_name channel_repeater_$index -load_pins_on_diff_nets]
    hold_channel_repeater $block $buffer $place_x $box
    lappend repeaters $buffer
    lappend kept_nets [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    set downstream [list "[get_full_name $buffer]/A"]
    incr index
  }
  return $downstream
}

# Middle of a column's region along the channel
proc column_middle {box} {
  expr {([lindex $box 0] + [lindex $box 2]) / 2.0}
}

# Eastbound: each command net from the hub runs east past its leg's stations.
# A tap at each column drives that column's station and the next repeater
# east, as on the spine.
set eastbound [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_column\[(\d+)\]\.u_east_([ab])/} $name -> column leg] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  dict set eastbound [list $leg [[$iterm getNet] getName]] $column "[$inst getName]/D"
}
foreach key [dict keys $eastbound] {
  lassign $key leg net
  set columns [dict get $eastbound $key]
  set downstream {}
  set previous_x ""
  foreach column [lsort -integer -decreasing [dict keys $columns]] {
    set box [dict get $boxes "$leg $column"]
    set x [column_middle $box]
    if {$previous_x ne ""} {
      set downstream [repeat_along $block $downstream $previous_x $x $box]
    }
    set tap [insert_buffer -buffer_cell $repeater_cell -load_pins [concat [list [dict get $columns $column]] $downstream] \
      -location [list $x [lindex $box 1]] -buffer_name channel_tap_$index -net_name channel_tap_$index -load_pins_on_diff_nets]
    hold_channel_repeater $block $tap $x $box
    lappend repeaters $tap
    lappend kept_nets [get_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]]
    set downstream [list "[get_full_name $tap]/A"]
    set previous_x $x
    incr index
  }
}

# Westbound: a net from one column's station or merge gate to the next
# column's merge gate, or from column 0 to the hub, gets repeaters along
# the channel between the two columns' middles
set westbound 0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ ""} [[$iterm getInst] getName]]
    }
  }
  if {![regexp {^g_column\[(\d+)\]\.(?:u_west|g_chain\.u_chain)_([ab])/} $driver -> column leg]} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    set load [string map {\\ ""} [[$iterm getInst] getName]]
    if {[$iterm isInputSignal] && ![regexp "^g_column\\\[$column\\\]\\." $load]} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $far]} {
    continue
  }
  set box [dict get $boxes "$leg $column"]
  set from_x [column_middle $box]
  set to_x [expr {$column > 0 ? [column_middle [dict get $boxes "$leg [expr {$column - 1}]"]] : $hub_edge}]
  repeat_along $block $far $from_x $to_x $box
  incr westbound
}

# Keep the repeaters and their nets from the repair
set_dont_touch $repeaters
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "channel repeaters: [llength $repeaters] repeaters on [dict size $eastbound] eastbound and $westbound westbound nets"
