# Hub region upkeep

# Buffers that the flow adds after the regions were made join no group, and
# the placer keeps such cells out of the hub's region. A buffer between the
# hub's own cells, or between the hub and a port on the hub's edge, would
# then stand east of the strip and cross its edge twice. Put every such
# buffer into the hub's group before the cells are legalized.
proc adopt_hub_buffers {} {
  set block [ord::get_db_block]
  set hub [$block findGroup hub]
  if {$hub eq "NULL"} {
    error "hub adopt: no hub group"
  }
  set region_box [lindex [[$hub getRegion] getBoundaries] 0]
  set edge [$region_box xMax]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$inst isDoNotTouch]} {
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set inside 1
      set neighbours 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          incr neighbours
          if {[$other_inst getGroup] ne $hub} {
            set inside 0
            break
          }
        }
        foreach port [$net getBTerms] {
          incr neighbours
          if {[[$port getBBox] xMin] > $edge} {
            set inside 0
          }
        }
        if {!$inside} {
          break
        }
      }
      if {$inside && $neighbours > 0} {
        $hub addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  puts "hub adopt: $adopted buffers joined the hub's group"
}

adopt_hub_buffers

# Release the spine and channel repeaters, held through global placement,
# to the legalizer
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {(^|/)(spine|channel)_(tap|repeater)_} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
