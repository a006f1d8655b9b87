# Top clock trunks

source $::env(FLOORPLAN_PLAN)

# Bar the cells that the platform leaves out. The tree stage loads no list of
# its own, and its hold repair otherwise drives climbs over the slices with
# HB1xp67 delay cells.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx12f_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_SL
set trunk_step 150.0
set slice_latency $::env(SLICE_CLOCK_LATENCY)

# Look up the rooms of the plan
set rooms [dict create]
foreach room $plan_rooms {
  dict set rooms [lindex $room 0] [lrange $room 1 end]
}
lassign [dict get $rooms hub] hub_x0 hub_y0 hub_x1 hub_y1
lassign [dict get $rooms south_channel] south_x0 south_y0 south_x1 south_y1
lassign [dict get $rooms spine] spine_x0 spine_y0 spine_x1 spine_y1
lassign [dict get $rooms north_channel] north_x0 north_y0 north_x1 north_y1
set south_y [expr {($south_y0 + $south_y1) / 2.0}]
set north_y [expr {($north_y0 + $north_y1) / 2.0}]
set spine_y [expr {($spine_y0 + $spine_y1) / 2.0}]
set hub_x [expr {($hub_x0 + $hub_x1) / 2.0}]

# Place of a pin, in microns
proc pin_place {iterm} {
  set dbu [[[$iterm getInst] getBlock] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Name of a pin for the timer
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {cell} {
  get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

proc input_pin {cell} {
  get_full_name [get_pins -of_objects $cell -filter "direction == input"]
}

# Group of the region that holds a point in database units, or NULL
proc region_group {block x y} {
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return [lindex [$region getGroups] 0]
    }
  }
  return NULL
}

# Point at a given distance along a path of straight pieces
proc path_point {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $piece || $to eq [lindex $path end]} {
      set share [expr {$piece > 0 ? min(1.0, $distance / $piece) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $piece}]
  }
}

# Buffer the given loads at evenly spaced points along a path, about a step
# apart, each buffer driving the next. Returns the buffers, the last one first.
proc buffer_path {loads path step cell prefix} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, round($length / $step))}]
  set buffers {}
  for {set index 1} {$index <= $count} {incr index} {
    set place [path_point $path [expr {$length * $index / $count}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $place \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index]
    set buffers [linsert $buffers 0 $buffer]
    puts [format "clock trunk: %s at %.1f %.1f" [get_full_name $buffer] {*}$place]
  }
  return $buffers
}

# Find the port registers, through logic from and to the ports
set port_registers [dict create]
set pending {}
set seen [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [regexp {^(pdcp|lega|legb|axil)_} [$bterm getName]]} {
    lappend pending [list [$bterm getNet] [string tolower [$bterm getIoType]]]
  }
}
while {[llength $pending]} {
  lassign [lindex $pending end] net direction
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen "$direction [$net getName]"]} {
    continue
  }
  dict set seen "$direction [$net getName]" 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {($direction eq "input" && ![$iterm isInputSignal]) || ($direction eq "output" && ![$iterm isOutputSignal])} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      dict set port_registers [$inst getName] 1
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {($direction eq "input" && [$other isOutputSignal]) || ($direction eq "output" && [$other isInputSignal])} {
        lappend pending [list [$other getNet] $direction]
      }
    }
  }
}

# Sort the sinks of each clock port
set sinks [dict create]
foreach clock {clk_core clk_axil} {
  set port [get_ports [get_property [get_clocks $clock] sources]]
  set net [$block findNet [get_name $port]]
  lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found port_x port_y
  set port_x [expr {$port_x / double($dbu)}]
  set port_y [expr {$port_y / double($dbu)}]
  dict set sinks $clock port [list $port_x $port_y]
  foreach kind {slices registers ports gates entry column} {
    dict set sinks $clock $kind {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    lassign [pin_place $iterm] x y
    if {[$master isBlock]} {
      set kind slices
    } elseif {$x <= $hub_x1 && [string match ICG* [$master getName]]} {
      set kind gates
    } elseif {$x <= $hub_x1 && [dict exists $port_registers [[$iterm getInst] getName]]} {
      set kind ports
    } elseif {$x <= $hub_x1} {
      set kind registers
    } elseif {hypot($x - $port_x, $y - $port_y) < 60.0} {
      set kind entry
    } else {
      set kind column
    }
    dict set sinks $clock $kind [linsert [dict get $sinks $clock $kind] end $iterm]
  }
  puts [format "clock trunk: %s has %d slice pins, %d hub registers, %d port registers, %d hub clock gates, %d entry registers, %d others" \
    $clock {*}[lmap kind {slices registers ports gates entry column} {llength [dict get $sinks $clock $kind]}]]
}
if {[llength [dict get $sinks clk_axil slices]] || [llength [dict get $sinks clk_axil column]]} {
  error "clock trunk: clk_axil reaches beyond the hub and the entry"
}

# Group the slice clock pins by column, west to east
set columns [dict create]
foreach iterm [dict get $sinks clk_core slices] {
  lassign [pin_place $iterm] x y
  dict lappend columns [format %.1f $x] [pin_name $iterm]
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 3} {
  error "clock trunk: expected three columns of slice clock pins, found [llength $column_x]"
}
lassign $column_x west_x middle_x east_x

# Give the other registers to the column nearest them: those in the side
# channels to the column's strays, and those within 20 um of the spine to
# its spine strays. One tree for both had the tree builder hang the spine's
# few registers (the reset pipes) below a buffer in the south channel, 240 um
# of wire out and back, and 90 ps after the rest (top run 39).
set column_strays [dict create]
set north_strays [dict create]
set spine_strays [dict create]
set stray_x [dict create]
foreach x $column_x {
  dict set column_strays $x {}
  dict set north_strays $x {}
  dict set spine_strays $x {}
}
foreach iterm [dict get $sinks clk_core column] {
  lassign [pin_place $iterm] x y
  set nearest [lindex $column_x 0]
  foreach candidate $column_x {
    if {abs($x - $candidate) < abs($x - $nearest)} {
      set nearest $candidate
    }
  }
  if {abs($y - $spine_y) < 20.0} {
    dict lappend spine_strays $nearest [pin_name $iterm]
  } elseif {$y > $spine_y} {
    dict lappend north_strays $nearest [pin_name $iterm]
    dict lappend stray_x north/$nearest $x
  } else {
    dict lappend column_strays $nearest [pin_name $iterm]
    dict lappend stray_x south/$nearest $x
  }
}

# Find the gap west of the east column
set gap_x ""
dict for {name box} $rooms {
  if {[string match gap_bottom_* $name] && [lindex $box 2] < $east_x && ($gap_x eq "" || [lindex $box 2] > $gap_x)} {
    set gap_x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  }
}

# Name the pins for the timer, and the registers behind each clock gate. The
# entry registers' tap goes to their middle, because the tree builder leaves
# a group of ten registers or fewer on the tap's own net.
set gated [dict create]
set entry_middle [dict create]
foreach clock {clk_core clk_axil} {
  set places [lmap iterm [dict get $sinks $clock entry] {pin_place $iterm}]
  if {[llength $places]} {
    dict set entry_middle $clock [list [tcl::mathop::/ [tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] [llength $places]] \
      [tcl::mathop::/ [tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] [llength $places]]]
  }
  foreach kind {registers ports gates entry} {
    dict set sinks $clock ${kind}_pins [lmap iterm [dict get $sinks $clock $kind] {pin_name $iterm}]
  }
  foreach iterm [dict get $sinks $clock gates] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set loads {}
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [pin_name $load]
          }
        }
        dict set gated [pin_name $iterm] [list [[$output getNet] getName] $loads $clock]
      }
    }
  }
}

# Run the core trunk from the port along the south channel, up the gap and
# along the spine to the middle column
set trunk_nets {}
set tap_nets {}
set hub_registers [concat [dict get $sinks clk_core registers_pins] [dict get $sinks clk_core ports_pins]]
set hub_loads [concat $hub_registers [dict get $sinks clk_core gates_pins]]
set loads [concat {*}[dict values $columns] {*}[dict values $column_strays] {*}[dict values $north_strays] {*}[dict values $spine_strays] $hub_loads [dict get $sinks clk_core entry_pins]]
lassign [dict get $sinks clk_core port] port_x port_y
set root [insert_buffer -buffer_cell $trunk_cell -load_pins $loads \
  -location [list $port_x $south_y] -buffer_name clk_core_root -net_name clk_core_root]
lappend trunk_nets [output_net $root]
set path [list [list $port_x $south_y] [list $gap_x $south_y] [list $gap_x $spine_y] [list $middle_x $spine_y]]
foreach buffer [buffer_path $loads $path $trunk_step $trunk_cell clk_core_trunk] {
  lappend trunk_nets [output_net $buffer]
}

# Branch along the spine to the columns. The middle column's stub is folded
# out and back, so that every branch has two buffers and 210 um of wire. The
# top registers at a column, such as its bus stations in the side channels,
# get a tap of their own, delayed below. Their trees are deeper than a slice
# pin's, so the tap must be fed early enough: the middle column's hangs off
# the trunk ahead of its folded branch, and the west and east columns' off
# the first buffer of their branch. At the end of a branch the stations came
# 15 to 46 ps late, and fed from the middle of the spine the west column's
# came 100 ps late, which no delay can take back.
set reach [expr {($middle_x - $west_x) / 2.0}]
set branch_roots [dict create]
set stray_roots [dict create]
set channel_taps {}
foreach {name x turn} [list west $west_x $west_x east $east_x $east_x middle $middle_x [expr {$middle_x + $reach}]] {
  set path [list [list $middle_x $spine_y] [list $turn $spine_y] [list $x $spine_y]]
  set buffers [buffer_path [dict get $columns $x] $path $reach $trunk_cell clk_core_$name]
  foreach buffer $buffers {
    lappend trunk_nets [output_net $buffer]
  }
  dict set branch_roots $x [input_pin [lindex $buffers end]]
  # The stations of each side channel get a tap of their own in that
  # channel, reached from the spine by a climb of trunk buffers over the
  # slice. One tree over both channels clocked the north stations up to 90
  # ps after the south ones, and a tree from a tap at the spine climbed
  # through a weak buffer and a 160-um wire along the channel, up to 653 ps
  # after the clock pin (top run 57), over the 650-ps limit. The tree below
  # a channel tap then spans the channel alone.
  set groups [list ${name}_south [dict get $column_strays $x] ${name}_north [dict get $north_strays $x] \
    ${name}_spine [dict get $spine_strays $x]]
  foreach {group strays} $groups {
    if {![llength $strays]} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $strays \
      -location [list $x $spine_y] -buffer_name clk_core_${group}_strays -net_name clk_core_${group}_strays]
    if {$name ne "middle"} {
      set feed [$block findNet [get_name [output_net [lindex $buffers end]]]]
      set input [$block findITerm [input_pin $buffer]]
      $input disconnect
      $input connect $feed
    }
    if {$group eq "${name}_spine"} {
      lappend tap_nets [output_net $buffer]
    } else {
      set side [lindex [split $group _] end]
      set places [dict get $stray_x $side/$x]
      set tap_x [expr {[tcl::mathop::+ {*}$places] / [llength $places]}]
      set tap_y [expr {$side eq "north" ? $north_y : $south_y}]
      set climb [buffer_path $strays [list [list $x $spine_y] [list $tap_x $spine_y] [list $tap_x $tap_y]] \
        $trunk_step $trunk_cell clk_core_${group}_climb]
      lappend trunk_nets [output_net $buffer]
      foreach upper [lrange $climb 1 end] {
        lappend trunk_nets [output_net $upper]
      }
      lappend tap_nets [output_net [lindex $climb 0]]
      lappend channel_taps [lindex $climb 0]
    }
    dict set stray_roots $group [list [input_pin $buffer] $strays]
  }
}

# Run the hub's feed from the middle of the spine. The clock gates leave it
# a buffer before the registers, because a gate and its tree come after them.
set hub_half [expr {($middle_x + $hub_x) / 2.0}]
set buffer [buffer_path $hub_loads [list [list $middle_x $spine_y] [list $hub_half $spine_y]] $trunk_step $trunk_cell \
  clk_core_hub_feed]
lappend trunk_nets [output_net $buffer]
set path [list [list $hub_half $spine_y] [list $hub_x $spine_y]]
set buffer [buffer_path $hub_registers $path $trunk_step $trunk_cell clk_core_hub]
lappend trunk_nets [output_net $buffer]

# Feed the core's entry registers from the middle of the spine and down the
# east edge, which leaves less delay to add than a feed at the port
set east_edge [expr {([lindex $plan_core 2] + [lindex [dict get $rooms east_bottom] 0]) / 2.0}]
set entry_roots [dict create]
if {[llength [dict get $sinks clk_core entry_pins]]} {
  set path [list [list $middle_x $spine_y] [list $east_edge $spine_y] [list $east_edge [expr {$south_y1 + 4.0}]] \
    [dict get $entry_middle clk_core]]
  set buffers [buffer_path [dict get $sinks clk_core entry_pins] $path $trunk_step $trunk_cell clk_core_entry]
  foreach buffer [lrange $buffers 1 end] {
    lappend trunk_nets [output_net $buffer]
  }
  lappend tap_nets [output_net [lindex $buffers 0]]
  dict set entry_roots clk_core [input_pin [lindex $buffers 0]]
}

# Run clk_axil along the south channel to the hub
lassign [dict get $sinks clk_axil port] port_x port_y
set axil_loads [concat [dict get $sinks clk_axil registers_pins] [dict get $sinks clk_axil ports_pins] \
  [dict get $sinks clk_axil gates_pins]]
set root [insert_buffer -buffer_cell $trunk_cell -load_pins [concat $axil_loads [dict get $sinks clk_axil entry_pins]] \
  -location [list $port_x $south_y] -buffer_name clk_axil_root -net_name clk_axil_root]
lappend trunk_nets [output_net $root]
set path [list [list $port_x $south_y] [list $hub_x $south_y] [list $hub_x [expr {$hub_y0 + 20.0}]]]
foreach buffer [buffer_path $axil_loads $path $trunk_step $trunk_cell clk_axil_trunk] {
  lappend trunk_nets [output_net $buffer]
}

# Feed clk_axil's entry registers at the port
if {[llength [dict get $sinks clk_axil entry_pins]]} {
  lassign [dict get $sinks clk_axil port] port_x port_y
  set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [dict get $sinks clk_axil entry_pins] \
    -location [dict get $entry_middle clk_axil] -buffer_name clk_axil_entry -net_name clk_axil_entry]
  lappend tap_nets [output_net $buffer]
  dict set entry_roots clk_axil [input_pin $buffer]
}

# Split each clock at the hub into a tap for the port registers, one for the
# other registers and a feed for the clock gates, which the tree builder would
# not balance. The port registers get their own tree because the port budgets
# count from their mean arrival, so their spread is lost from every budget.
set hub_roots [dict create]
foreach clock {clk_core clk_axil} y [list $spine_y [expr {$hub_y0 + 20.0}]] {
  foreach kind {registers ports} name {hub_tap port_tap} {
    set pins [dict get $sinks $clock ${kind}_pins]
    if {![llength $pins]} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $pins \
      -location [list $hub_x $y] -buffer_name ${clock}_$name -net_name ${clock}_$name]
    lappend tap_nets [output_net $buffer]
    dict set hub_roots $clock/$kind [input_pin $buffer]
  }
  if {[llength [dict get $sinks $clock gates_pins]]} {
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [dict get $sinks $clock gates_pins] \
      -location [list $hub_x $y] -buffer_name ${clock}_gates -net_name ${clock}_gates]
    lappend trunk_nets [output_net $buffer]
  }
}
dict for {gate entry} $gated {
  lappend tap_nets [get_nets [lindex $entry 0]]
}

# Keep the trunk on M6 and M7 at double width and spacing. The layer range
# holds for every clock net that reaches no register or slice, so the upper
# levels of the trees and the delay chains below take it too.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_name $net]
}
set_routing_layers -clock M6-M7
puts "clock trunk: [llength $trunk_nets] trunk nets, [llength $tap_nets] tap nets"

# Legalize the trunk where it was put and hold it there. A trunk buffer that
# stands in a region must join its group, or the legalizer pushes it out: in
# run 19 the root went from the southeast corner to the spine, 119 um north,
# and the first trunk buffer 47 um west into a gap, for about 160 ps of
# insertion.
set trunk_cells {}
foreach net $trunk_nets {
  foreach cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]] {
    lappend trunk_cells [$block findInst [get_full_name $cell]]
  }
}
foreach inst $trunk_cells {
  set group [region_group $block {*}[$inst getLocation]]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}
# The channel taps join the region of their stations likewise.
foreach cell $channel_taps {
  set inst [$block findInst [get_full_name $cell]]
  set group [region_group $block {*}[$inst getLocation]]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Build the trees below the taps, pricing clock wires as on M5. The skew
# limit holds each tree to its own small spread, because the tree builder
# otherwise spends up to a tenth of the period on skew.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $tap_nets -apply_ndr none -max_skew $::env(CLOCK_TAP_SKEW) -may_skew 0 \
  -max_slew $::env(CLOCK_LEAF_SLEW)

# Move each tree cell whose loads all stand in one region, such as the hub or
# a column's bus stations, to the middle of its loads, leaves first, and take
# it into that region's group. The tree builder keeps new cells out of a
# region whose group they do not join, so in run 19 every leaf buffer of the
# hub's trees stood east of the strip, 40 um from its registers.
set levels [dict create]
set pending [lmap net $tap_nets {list [$block findNet [get_name $net]] 0}]
while {[llength $pending]} {
  lassign [lindex $pending end] net depth
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
      dict set levels [$inst getName] [expr {$depth + 1}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
}
set moved 0
foreach {name depth} [lsort -stride 2 -index 1 -integer -decreasing $levels] {
  set inst [$block findInst $name]
  set total_x 0.0
  set total_y 0.0
  set count 0
  set groups_seen {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      lappend groups_seen [region_group $block $x $y]
      set total_x [expr {$total_x + $x}]
      set total_y [expr {$total_y + $y}]
      incr count
    }
  }
  set groups_seen [lsort -unique $groups_seen]
  if {$count && [llength $groups_seen] == 1 && $groups_seen ne "NULL"} {
    $inst setLocation [expr {round($total_x / $count)}] [expr {round($total_y / $count)}]
    $groups_seen addInst $inst
    incr moved
  }
}
puts "clock trunk: $moved tree cells moved to their registers' regions"
estimate_parasitics -placement

# Mean clock arrival at some pins, plus an offset
proc mean_arrival {pins extra} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins] + $extra}
}

# Groups of sinks that must arrive together, each with the pin ahead of which
# delay can be added and the lateness that routing adds to its mean. A
# slice's registers count from its pin plus the slice's own mean latency.
set lateness [dict create {*}$::env(CLOCK_ROUTE_LATENESS)]
proc lateness_of {key} {
  upvar 1 lateness lateness
  expr {[dict exists $lateness $key] ? double([dict get $lateness $key]) : 0.0}
}
set groups [dict create]
set reference {}

# Clock the hub's registers, ports and gates of both clocks ahead of the
# slices by HUB_CLOCK_LEAD (ps). The spine from the hub to the east column
# has no station, and its routed paths take up to 740 ps against the slice
# budget's 650; the hub's other paths to and from the slices pass a station
# with a whole cycle.
set hub_lead [expr {[info exists ::env(HUB_CLOCK_LEAD)] ? double($::env(HUB_CLOCK_LEAD)) : 0.0}]
dict for {x root} $branch_roots {
  lappend reference [mean_arrival [get_pins [dict get $columns $x]] [expr {$slice_latency + [lateness_of clk_core/slices]}]]
}
dict for {name stray} $stray_roots {
  # A column's own figure first, then the spine strays' and the strays'
  set key clk_core/strays
  foreach candidate [list clk_core/${name}_strays [expr {[string match *_spine $name] ? "clk_core/spine_strays" : ""}]] {
    if {$candidate ne "" && [dict exists $lateness $candidate]} {
      set key $candidate
      break
    }
  }
  dict set groups clk_core_${name}_strays [list [lindex $stray 0] [get_pins [lindex $stray 1]] [lateness_of $key]]
}
foreach clock {clk_core clk_axil} {
  foreach kind {registers ports} {
    if {[dict exists $hub_roots $clock/$kind]} {
      dict set groups ${clock}_$kind [list [dict get $hub_roots $clock/$kind] [get_pins [dict get $sinks $clock ${kind}_pins]] \
        [expr {[lateness_of $clock/$kind] + $hub_lead}]]
    }
  }
  if {[dict exists $entry_roots $clock]} {
    dict set groups ${clock}_entry [list [dict get $entry_roots $clock] [get_pins [dict get $sinks $clock entry_pins]] \
      [lateness_of $clock/entry]]
  }
}
dict for {gate entry} $gated {
  dict set groups $gate [list $gate [get_pins [lindex $entry 1]] [expr {[lateness_of [lindex $entry 2]/gates] + $hub_lead}]]
}

# Take two stages out of a gated tree that comes later than the slices'
# registers by more than CLOCK_LATE_GATE (ps): delay buffers can only bring a
# group later. Its clock gate moves from the gates buffer's output to that
# buffer's input, and the tree builder's root buffer comes out where it
# drives only the next buffer. The gate of the ingress stage registers, whose
# 216 registers span the hub's height below a tree two levels deeper than
# the taps' trees, was the latest sink of the block when routed, 85 ps after
# the slices' registers (top run 69); at placement the two stages took 48 ps
# off its registers.
if {[info exists ::env(CLOCK_LATE_GATE)]} {
  set slice_target [expr {[tcl::mathfunc::max {*}$reference] / 2.0 + [tcl::mathfunc::min {*}$reference] / 2.0}]
  dict for {gate entry} $gated {
    set mean [mean_arrival [lindex [dict get $groups $gate] 1] [lindex [dict get $groups $gate] 2]]
    if {$mean - $slice_target <= $::env(CLOCK_LATE_GATE)} {
      continue
    }
    set clock_iterm [$block findITerm $gate]
    set gates_net [$clock_iterm getNet]
    set driver [$gates_net getFirstOutput]
    if {$driver ne "NULL" && [string match [lindex $entry 2]_gates* [[$driver getInst] getName]]} {
      set feed [[$block findITerm "[[$driver getInst] getName]/A"] getNet]
      $clock_iterm disconnect
      $clock_iterm connect $feed
      puts "clock trunk: $gate moved ahead of [[$driver getInst] getName] to [$feed getName]"
    }
    set gated_net [$block findNet [lindex $entry 0]]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match clkbuf_0_* [[lindex $loads 0] getName]]} {
      set root [get_cells [[lindex $loads 0] getName]]
      if {[llength $root] == 1} {
        puts "clock trunk: root buffer [get_full_name $root] taken out below $gate"
        remove_buffers $root
      }
    }
    estimate_parasitics -placement
    puts [format "clock trunk: %s mean %.1f ps, was %.1f" $gate \
      [mean_arrival [lindex [dict get $groups $gate] 1] [lindex [dict get $groups $gate] 2]] $mean]
  }
}

# Delay every group towards the mean arrival at the slices' registers, a
# buffer at a time ahead of its root pin, while a buffer brings it nearer
set delay_count 0
set steps [dict create]
set previous [dict create]
for {set round 1} {$round <= 60} {incr round} {
  set means [dict create]
  dict for {name group} $groups {
    set mean [mean_arrival [lindex $group 1] [lindex $group 2]]
    dict set means $name $mean
    if {[dict exists $previous $name] && $mean - [dict get $previous $name] > 1.0} {
      dict set steps $name [expr {$mean - [dict get $previous $name]}]
    }
  }
  if {$round == 1} {
    set target [expr {[tcl::mathfunc::max {*}$reference] / 2.0 + [tcl::mathfunc::min {*}$reference] / 2.0}]
    puts [format "clock trunk: slice registers at %s ps" [lmap value $reference {format %.1f $value}]]
    dict for {name mean} $means {
      puts [format "clock trunk: %-40s mean %.1f ps before balancing" $name $mean]
    }
  }
  set previous $means
  set early {}
  dict for {name mean} $means {
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 20.0}]
    if {$target - $mean > $step / 2.0} {
      lappend early $name
    }
  }
  puts [format "clock trunk: balance round %d, target %.1f ps, %d groups early" $round $target [llength $early]]
  if {![llength $early]} {
    break
  }
  foreach name $early {
    set root [lindex [dict get $groups $name] 0]
    set iterm [$block findITerm $root]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $root]]
    }
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $root] -location [pin_place $iterm] \
      -buffer_name clock_delay -net_name clock_delay]
    incr delay_count

    # Take the trunk's rule off the new net, which inherits it
    [$block findNet [get_name [output_net $buffer]]] setNonDefaultRule NULL
  }
  estimate_parasitics -placement
}
dict for {name mean} $means {
  puts [format "clock trunk: %-40s mean %.1f ps" $name $mean]
}
puts "clock trunk: $delay_count delay buffers"

# Keep the trunk and its delays as built
foreach net $trunk_nets {
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}
set_dont_touch [get_cells -quiet clock_delay*]
set_dont_touch $trunk_nets
