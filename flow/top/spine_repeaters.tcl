# Spine repeaters

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set repeater_cell BUFx12f_ASAP7_75t_SL
set repeater_reach 110.0

# Look up the spine and the slices' columns
foreach room $plan_rooms {
  if {[lindex $room 0] eq "spine"} {
    lassign [lrange $room 1 end] spine_x0 spine_y0 spine_x1 spine_y1
  }
}
set spine_y [expr {($spine_y0 + $spine_y1) / 2.0}]

# Take out the buffers that the floorplan's repair put on the spine nets, so
# that each net again runs from its hub cell to every slice
set dbu [$block getDbUnitsPerMicron]
set removed 1
set removed_count 0
while {$removed} {
  set removed 0
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pdcp_slice"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^(ing_|tick_|frame)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set cell [$driver getInst]
        if {[$driver isOutputSignal] && [regexp {^BUF} [[$cell getMaster] getName]] && ![$cell isDoNotTouch]} {
          lappend names [$cell getName]
        }
      }
    }
  }
  set names [lsort -unique $names]
  if {[llength $names]} {
    remove_buffers {*}$names
    incr removed_count [llength $names]
    set removed 1
  }
}
puts "spine repeaters: $removed_count buffers taken off the spine nets"

# Collect the slice inputs of each spine net, by column
set loads [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pdcp_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^(ing_|tick_|frame)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set column [format %.1f [expr {$x / double($dbu)}]]
    dict set loads [[$iterm getNet] getName] $column \
      [linsert [expr {[dict exists $loads [[$iterm getNet] getName] $column] ? [dict get $loads [[$iterm getNet] getName] $column] : {}}] \
      end "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
if {[dict size $loads] == 0} {
  error "spine repeaters: no spine pins on the slices"
}

# Repeat each net along the spine, from the east column back to the hub. A
# tap at each column drives that column's two slice pins and the next
# repeater east, and a repeater halfway between columns keeps every stretch
# of the spine within the reach. The repair keeps its hands off these cells
# and the nets between them: left to it, the routed paths to the east column
# came out with chains of BUFx2 to BUFx4 and took up to 750 ps against the
# slice budget's 650.
set repeaters {}
set kept_nets {}
set index 0

# Put a repeater on the rows of the spine near its place along the spine,
# the repeaters of one place filling the rows in turn, and hold it there
# through global placement. Left to the placer, a tap landed 150 um from
# its column.
set row_height 0.27
set row_count [expr {int(($spine_y1 - $spine_y0) / $row_height) - 8}]
set stations [dict create]
proc hold_repeater {block buffer x} {
  upvar 1 stations stations row_count row_count row_height row_height spine_y0 spine_y0
  set key [format %.0f $x]
  set count [expr {[dict exists $stations $key] ? [dict get $stations $key] : 0}]
  dict set stations $key [expr {$count + 1}]
  set dbu [$block getDbUnitsPerMicron]
  set place_x [expr {$x + ($count / $row_count) * 1.62}]
  set place_y [expr {$spine_y0 + (4 + $count % $row_count) * $row_height}]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setLocation [expr {round($place_x * $dbu)}] [expr {round($place_y * $dbu)}]
  $inst setPlacementStatus FIRM
}
dict for {net columns} $loads {
  set xs [lsort -real -decreasing [dict keys $columns]]
  set downstream {}
  set previous_x ""
  foreach x $xs {
    set pieces [expr {$previous_x eq "" ? 1 : int(ceil(($previous_x - $x) / $repeater_reach))}]
    for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
      set place_x [expr {$x + ($previous_x - $x) * $piece / double($pieces)}]
      set middle [insert_buffer -buffer_cell $repeater_cell -load_pins $downstream \
        -location [list $place_x $spine_y] \
        -buffer_name spine_repeater_$index -net_name spine_repeater_$index -load_pins_on_diff_nets]
      hold_repeater $block $middle $place_x
      lappend repeaters $middle
      lappend kept_nets [get_name [get_nets -of_objects [get_pins -of_objects $middle -filter "direction == output"]]]
      set downstream [list "[get_full_name $middle]/A"]
      incr index
    }
    set tap [insert_buffer -buffer_cell $repeater_cell -load_pins [concat [dict get $columns $x] $downstream] \
      -location [list $x $spine_y] -buffer_name spine_tap_$index -net_name spine_tap_$index -load_pins_on_diff_nets]
    hold_repeater $block $tap $x
    lappend repeaters $tap
    lappend kept_nets [get_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]]
    set downstream [list "[get_full_name $tap]/A"]
    set previous_x $x
    incr index
  }
}

# Keep the repeaters and their nets from the repair
set_dont_touch $repeaters
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "spine repeaters: [llength $repeaters] repeaters on [dict size $loads] nets"
