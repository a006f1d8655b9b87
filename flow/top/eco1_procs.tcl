# ECO 1 helpers

# Record each net's pins, so that the nets whose pins change can be found
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]
    }]]
  }
  return $pins
}

# Route again the nets whose pins changed, then fill the rows and connect
# the supplies
proc reroute_changed {block before tag} {
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  puts "eco1: $tag, rerouting [llength $changed] nets"
  global_route -start_incremental
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$tag.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_${tag}_drc.rpt -verbose 1 -via_in_pin_bottom_layer M4
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Legalize the cells that are not locked, keeping every other cell in place
proc legalize_only {block movable} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# Remove the filler cells whose origin lies in one of the boxes (database units)
proc remove_fillers_in {block boxes} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}
