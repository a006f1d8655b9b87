# Slice SRAM placement

source $::env(FLOORPLAN_PLAN)

# List the instances of one master in name order, so that bank k takes slot k
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place each SRAM on its slot from the plan
foreach place $plan_macros {
  lassign $place master index x y orient
  set names [instances_of $master]
  if {$index >= [llength $names]} {
    error "macros: no instance $index of $master"
  }
  set name [lindex $names $index]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts "macros: $name ($master) at $x $y $orient"
}

# Check that every macro has a place
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    error "macros: [$inst getName] has no place in the plan"
  }
}
