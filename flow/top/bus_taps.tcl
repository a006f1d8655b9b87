# Leg command taps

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

# Collect the slice inputs of each leg's commands, reports and polls by net.
# These nets run from the hub to every slice, and they go by their leg's side
# channel, so that the spine keeps its tracks for the ingress bus.
set loads [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pdcp_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^([ab])_(cmd|ack|poll)_} $pin -> leg] || [$iterm getNet] eq "NULL"} {
      continue
    }
    regexp {g_slice\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
    set column [lsearch -exact -real $column_x [dict get $slice_x $index]]
    dict lappend loads [list $leg [[$iterm getNet] getName]] [list $column "[$inst getName]/$pin"]
  }
}
if {[dict size $loads] == 0} {
  error "bus taps: no leg command pins on the slices"
}

# Tap each net once a column, from the east end back to the hub. Each tap
# drives the next tap to the east and a climb buffer beside it, and the climb
# buffer drives the column's two slice pins, which it reaches over the slices
# on M7. Keeping the climb apart stops the repair from mixing the branch to
# the slices with the run along the channel. The buffers join their column's
# merge region in the leg's side channel, and the placer finds their place
# there.
set buffers {}
set index 0
dict for {key pins} $loads {
  lassign $key leg net
  set columns [dict create]
  foreach pin $pins {
    dict lappend columns [lindex $pin 0] [lindex $pin 1]
  }
  set downstream {}
  foreach column [lsort -integer -decreasing [dict keys $columns]] {
    set group [$block findGroup merge_${leg}_$column]
    if {$group eq "NULL"} {
      error "bus taps: no region merge_${leg}_$column"
    }
    set climb [insert_buffer -buffer_cell $tap_cell -load_pins [dict get $columns $column] \
      -buffer_name bus_climb_$index -net_name bus_climb_$index -load_pins_on_diff_nets]
    set tap [insert_buffer -buffer_cell $tap_cell -load_pins [concat [list "[get_full_name $climb]/A"] $downstream] \
      -buffer_name bus_tap_$index -net_name bus_tap_$index -load_pins_on_diff_nets]
    foreach buffer [list $climb $tap] {
      $group addInst [$block findInst [get_full_name $buffer]]
      lappend buffers $buffer
    }
    set downstream [list "[get_full_name $tap]/A"]
    incr index
  }
}

# Keep the buffers, so that repair neither removes nor resizes them
set_dont_touch $buffers
puts "bus taps: [llength $buffers] tap and climb buffers on [dict size $loads] nets"

# Scan enable and scan mode
# Both enter at the southeast corner and fan out to thousands of the hub's
# flops. Left to the repair, their trees wander through the spine. Give the
# hub's loads a buffer of their own in the hub's region, and tap scan_en for
# each column's slices in the south channel on its way west.
set hub [$block findGroup hub]
if {$hub eq "NULL"} {
  error "bus taps: no hub region"
}
foreach port {scan_en scan_mode} {
  set net [$block findNet $port]
  set hub_pins {}
  set columns [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] isBlock]} {
      regexp {g_slice\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
      dict lappend columns [lsearch -exact -real $column_x [dict get $slice_x $index]] $name
    } elseif {[$inst getGroup] eq $hub} {
      lappend hub_pins $name
    }
  }
  if {[llength $hub_pins] == 0} {
    error "bus taps: $port reaches no cell of the hub"
  }
  set downstream [insert_buffer -buffer_cell $tap_cell -load_pins $hub_pins \
    -buffer_name ${port}_hub -net_name ${port}_hub -load_pins_on_diff_nets]
  $hub addInst [$block findInst [get_full_name $downstream]]
  lappend buffers $downstream
  set downstream [list "[get_full_name $downstream]/A"]
  foreach column [lsort -integer [dict keys $columns]] {
    set group [$block findGroup merge_a_$column]
    set climb [insert_buffer -buffer_cell $tap_cell -load_pins [dict get $columns $column] \
      -buffer_name ${port}_climb_$column -net_name ${port}_climb_$column -load_pins_on_diff_nets]
    set tap [insert_buffer -buffer_cell $tap_cell -load_pins [concat [list "[get_full_name $climb]/A"] $downstream] \
      -buffer_name ${port}_tap_$column -net_name ${port}_tap_$column -load_pins_on_diff_nets]
    foreach buffer [list $climb $tap] {
      $group addInst [$block findInst [get_full_name $buffer]]
      lappend buffers $buffer
    }
    set downstream [list "[get_full_name $tap]/A"]
  }
  puts "bus taps: $port feeds [llength $hub_pins] hub pins and [dict size $columns] columns"
}
set_dont_touch $buffers
