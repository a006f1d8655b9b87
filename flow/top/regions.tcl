# Top placement regions

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Look up a room of the plan
set rooms [dict create]
foreach room $plan_rooms {
  dict set rooms [lindex $room 0] [lrange $room 1 end]
}

# Make an inclusive region over a box in microns, clipped to the core, and
# group the given instances into it. Repair buffers may still enter it.
proc make_region {block name box members} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $box x0 y0 x1 y1
  set x0 [expr {max(round($x0 * $dbu), [$core xMin])}]
  set y0 [expr {max(round($y0 * $dbu), [$core yMin])}]
  set x1 [expr {min(round($x1 * $dbu), [$core xMax])}]
  set y1 [expr {min(round($y1 * $dbu), [$core yMax])}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "regions: %s holds %d cells in %.2f %.2f %.2f %.2f" $name [llength $members] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# The instance that drives a net, or an empty string
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sort the slices, the reset flops and the other cells. The synchronizers
# enter the block at its southeast corner, and each reset pipeline runs from
# there along the spine. The hub's last stage belongs to the hub.
set slices [dict create]
set entry [dict create]
set slice_stages [dict create]
set hub_stages {}
set outside [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[$master getName] eq "pdcp_slice"} {
    regexp {g_slice\[(\d+)\]} $name -> index
    dict set slices $index $inst
    dict set outside $inst 1
  } elseif {[string match *reset_sync* $name]} {
    dict set entry $inst 1
    dict set outside $inst 1
  } elseif {[string match *u_axil.core_rst_seen* $name]} {
    # Keep the AXI4-Lite slave's reset flop beside its synchronizer, so that
    # the run to the slave starts at a flop that the repair can size. Left to
    # the slave, the synchronizer's drive-1 flop drove the first 194 um and
    # missed the slew limit (top run 68).
    set axil_reset_flop $inst
    dict set entry $inst 1
    dict set outside $inst 1
  } elseif {[regexp {g_slice\[(\d+)\]\.u_reset_pipe\.stage\[(\d+)\]} $name -> index stage]} {
    dict lappend slice_stages $index [list $stage $inst]
    dict set outside $inst 1
  } elseif {[regexp {u_hub_reset_pipe\.stage\[(\d+)\]} $name -> stage]} {
    lappend hub_stages [list $stage $inst]
    dict set outside $inst 1
  } elseif {[string match *reset_pipe.stage* $name]} {
    dict set outside $inst 1
  } elseif {![$master isBlock] && ![$inst isFixed] && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}

# Add the gates ahead of the first pipeline stages, back to ports and flops.
# They hold the synchronizers' test bypass.
set pending {}
foreach stages [concat [dict values $slice_stages] [list $hub_stages]] {
  lappend pending [lindex [lsort -integer -index 0 $stages] 0 1]
}
if {[info exists axil_reset_flop]} {
  lappend pending $axil_reset_flop
}
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || [dict exists $entry $driver] || [[$driver getMaster] isSequential]} {
      continue
    }
    dict set entry $driver 1
    dict set outside $driver 1
    lappend pending $driver
  }
}

# Leave out the gates fed only by cells outside the hub: the westbound merge
# gates behind the slices and the inverters between reset stages. They find
# their places along the corridors.
set followers 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst $cells {
    if {[dict exists $outside $inst]} {
      continue
    }
    set inputs 0
    set fed_outside 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr inputs
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "" || ![dict exists $outside $driver]} {
        set fed_outside 0
        break
      }
    }
    if {$inputs > 0 && $fed_outside} {
      dict set outside $inst 1
      incr followers
      set changed 1
    }
  }
}

# Leave out the tie cells that drive slice pins alone, such as the slice numbers
set ties 0
foreach inst $cells {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set slice_only 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "pdcp_slice"} {
        set slice_only 0
      }
    }
  }
  if {$slice_only} {
    dict set outside $inst 1
    incr ties
  }
}

# Put each column's stations and merge gates of the leg buses in its leg's
# side channel, leg A south and leg B north, within the column's span. Left
# free, the placer pulls the merge gates towards the slice pins in the spine,
# and the merged buses then share the spine with the ingress bus and overflow
# it. The southeast corner stays free for the reset entry region.
set east_limit [expr {[lindex $plan_die 2] - 24.0}]
set merge_cells [dict create]
foreach inst $cells {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_column\[(\d+)\]\.(?:g_(?:pair|chain)\.u_(?:pair|chain)|u_(?:east|west))_([ab])[./]} $name -> column leg]} {
    dict lappend merge_cells "$column $leg" $inst
    dict set outside $inst 1
  }
}
if {[dict size $merge_cells] == 0} {
  error "regions: no stations or merge gates of the leg buses found"
}
dict for {key members} $merge_cells {
  lassign $key column leg
  lassign [dict get $rooms slice_$column] x0 - x1
  if {$leg eq "a"} {
    set channel [dict get $rooms south_channel]
    set x1 [expr {min($x1, $east_limit)}]
  } else {
    set channel [dict get $rooms north_channel]
  }
  make_region $block merge_${leg}_$column [list $x0 [lindex $channel 1] $x1 [lindex $channel 3]] $members
}

# Hold the hub's own logic in its strip
set hub_cells {}
foreach inst $cells {
  if {![dict exists $outside $inst]} {
    lappend hub_cells $inst
  }
}
puts "regions: $followers gates behind slices and reset stages and $ties slice tie cells left free"
make_region $block hub [dict get $rooms hub] $hub_cells

# Keep the synchronizers, their bypass and the first pipeline stages at the
# southeast corner, next to the reset pins
set south [dict get $rooms south_channel]
set east [lindex $plan_die 2]
make_region $block reset_entry [list [expr {$east - 24.0}] [lindex $south 1] $east [lindex $south 3]] [dict keys $entry]

# Put the last stage of each slice's top pipeline next to its reset pin, in
# the half of the spine on the slice's side. The two slices of a column face
# each other, and regions must not overlap.
lassign [dict get $rooms spine] spine_x0 spine_y0 spine_x1 spine_y1
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]
set taken {}
proc spine_box {x upper} {
  upvar 1 taken taken spine_y0 spine_y0 spine_y1 spine_y1 spine_middle spine_middle
  set y0 [expr {$upper ? $spine_middle : $spine_y0}]
  set y1 [expr {$upper ? $spine_y1 : $spine_middle}]
  while {[llength [lsearch -all -inline -exact $taken [list $upper [expr {round($x / 13.0)}]]]]} {
    set x [expr {$x + 13.0}]
  }
  lappend taken [list $upper [expr {round($x / 13.0)}]] [list $upper [expr {round($x / 13.0) - 1}]] [list $upper [expr {round($x / 13.0) + 1}]]
  list [expr {$x - 6.0}] $y0 [expr {$x + 6.0}] $y1
}
set pipe_ends [dict create]
dict for {index stages} $slice_stages {
  set last [lindex [lsort -integer -index 0 $stages] end 1]
  set pin [[dict get $slices $index] findITerm rst_core]
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "regions: no place for rst_core of slice $index"
  }
  set x [expr {$x / double($dbu)}]
  set upper [expr {$y / double($dbu) > $spine_middle}]
  make_region $block reset_slice_$index [spine_box $x $upper] [list $last]
  dict set pipe_ends slice_$index [list $x $upper $stages]
}

# Spread the earlier stages evenly along each pipeline's way from the
# synchronizers, up the east end to the spine and west along it. Held at the
# southeast corner, the first stage left one hop of up to 650 um, which
# missed setup by 74 ps at the west column (top run 47).
set entry_x [expr {[lindex $plan_die 2] - 12.0}]
set rise [expr {$spine_middle - [lindex [dict get $rooms south_channel] 1]}]
dict set pipe_ends hub [list [lindex [dict get $rooms hub] 2] 0 $hub_stages]
dict for {name end} $pipe_ends {
  lassign $end end_x upper stages
  set stages [lsort -integer -index 0 $stages]
  set length [expr {$entry_x - $end_x + $rise}]
  for {set stage 0} {$stage < [llength $stages] - 1} {incr stage} {
    set along [expr {$length * ($stage + 1) / double([llength $stages]) - $rise}]
    set x [expr {max($entry_x - max($along, 0.0), $end_x)}]
    make_region $block reset_${name}_stage_$stage [spine_box $x $upper] [list [lindex $stages $stage 1]]
  }
}
