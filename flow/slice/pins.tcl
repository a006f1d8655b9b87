# Slice pin placement

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
lassign $plan_pin_edge side layer
set edge_y [lindex $plan_die 1]

# Place each bus bit by bit from west to east, in the plan's order
set placed 0
foreach bus $plan_pins {
  lassign $bus name width first step
  if {$width == 0} {
    set names [list $name]
  } else {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$name\[$bit\]"
    }
  }
  set x $first
  foreach pin $names {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pins: no port $pin"
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $edge_y] -force_to_die_boundary
    set x [expr {$x + $step}]
    incr placed
  }
}

# Check that no port was left out
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins: placed $placed of $ports ports"
}
puts "pins: placed $placed ports on the $side edge on $layer"
