# Scan enable taps

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_cell BUFx12f_ASAP7_75t_SL

# Column of each slice, west to east
set slice_x [dict create]
foreach entry $plan_slices {
  dict set slice_x [lindex $entry 0] [lindex $entry 1]
}
set column_x [lsort -real -unique [dict values $slice_x]]

set buffers {}

# Scan enable and scan mode
# Both enter at the southeast corner and fan out to thousands of the hub's
# flops. Left to the repair, their trees wander through the spine. Give the
# hub's loads a buffer of their own in the hub's region, and tap scan_en for
# each column's slices and stations in the south channel on its way west.
set hub [$block findGroup hub]
if {$hub eq "NULL"} {
  error "scan taps: no hub region"
}
foreach port {scan_en scan_mode} {
  set net [$block findNet $port]
  set hub_pins {}
  set columns [dict create]
  set stations [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set group [$inst getGroup]
    if {[[$inst getMaster] isBlock]} {
      regexp {g_slice\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
      dict lappend columns [lsearch -exact -real $column_x [dict get $slice_x $index]] $name
    } elseif {$group eq $hub} {
      lappend hub_pins $name
    } elseif {$group ne "NULL" && [regexp {^merge_([ab])_(\d+)$} [$group getName] -> leg column]} {
      dict lappend stations "$column $leg" $name
      if {![dict exists $columns $column]} {
        dict set columns $column {}
      }
    }
  }
  if {[llength $hub_pins] == 0} {
    error "scan taps: $port reaches no cell of the hub"
  }
  set downstream [insert_buffer -buffer_cell $tap_cell -load_pins $hub_pins \
    -buffer_name ${port}_hub -net_name ${port}_hub -load_pins_on_diff_nets]
  $hub addInst [$block findInst [get_full_name $downstream]]
  lappend buffers $downstream
  set downstream [list "[get_full_name $downstream]/A"]
  foreach column [lsort -integer [dict keys $columns]] {
    set group [$block findGroup merge_a_$column]
    set branches $downstream
    if {[llength [dict get $columns $column]]} {
      set climb [insert_buffer -buffer_cell $tap_cell -load_pins [dict get $columns $column] \
        -buffer_name ${port}_climb_$column -net_name ${port}_climb_$column -load_pins_on_diff_nets]
      $group addInst [$block findInst [get_full_name $climb]]
      lappend buffers $climb
      lappend branches "[get_full_name $climb]/A"
    }

    # Give each channel's stations of the column a buffer in their region
    foreach leg {a b} {
      if {![dict exists $stations "$column $leg"]} {
        continue
      }
      set feed [insert_buffer -buffer_cell $tap_cell -load_pins [dict get $stations "$column $leg"] \
        -buffer_name ${port}_station_${leg}_$column -net_name ${port}_station_${leg}_$column -load_pins_on_diff_nets]
      [$block findGroup merge_${leg}_$column] addInst [$block findInst [get_full_name $feed]]
      lappend buffers $feed
      lappend branches "[get_full_name $feed]/A"
    }
    set tap [insert_buffer -buffer_cell $tap_cell -load_pins $branches \
      -buffer_name ${port}_tap_$column -net_name ${port}_tap_$column -load_pins_on_diff_nets]
    $group addInst [$block findInst [get_full_name $tap]]
    lappend buffers $tap
    set downstream [list "[get_full_name $tap]/A"]
  }
  puts "scan taps: $port feeds [llength $hub_pins] hub pins, [dict size $columns] columns and [dict size $stations] station groups"
}
set_dont_touch $buffers
