# Slice placement at the top

source $::env(FLOORPLAN_PLAN)

# List the slices in index order
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pdcp_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != [llength $plan_slices]} {
  error "macros: [llength $slices] slices in the netlist, [llength $plan_slices] in the plan"
}

# Place each slice in its room; the bottom row is mirrored so that its pins face the spine
foreach place $plan_slices {
  lassign $place index x y orient
  set name [lindex $slices $index]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts "macros: $name at $x $y $orient"
}
