# Top pin regions

source $::env(FLOORPLAN_PLAN)

set sides {west left east right north top south bottom}

# Keep each bus together and in bit order within its group's region
foreach region $plan_pin_regions {
  lassign $region patterns side from to
  set buses {}
  foreach port [get_ports $patterns] {
    set bus [regsub {\[\d+\]$} [get_name $port] ""]
    if {$bus ni $buses} {
      lappend buses $bus
    }
  }
  foreach bus $buses {
    set names {}
    foreach port [get_ports $bus] {
      lappend names [get_name $port]
    }
    set pins [get_ports [lsort -unique -dictionary $names]]
    set_io_pin_constraint -pin_names $pins -region [dict get $sides $side]:$from-$to -group -order
  }
  puts "pins: [llength $buses] buses of $patterns on the $side edge from $from to $to um"
}
