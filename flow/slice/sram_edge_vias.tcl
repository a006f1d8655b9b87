# Slice supply wiring on the routed database: take out the M4-M5 supply vias
# that stand next to an SRAM's pin edge.
#
# The SRAMs' M4 supply bars run to 48 nm from the edge that carries their
# signal pins, and an M5 strap that crosses that edge gets a via on each bar.
# The via's M4 pad then stands 35 nm from the end of the signal wire that
# leaves the pin beside it, against the 40-nm M4 spacing of the kit's deck
# (M4.S.2). Each bar keeps the vias of the other straps that cross it.
# The router counts that gap as legal, so its wires do not depend on the
# via, and taking it out after routing leaves every signal wire as it is.

set edge_block [ord::get_db_block]
set edge_dbu [$edge_block getDbUnitsPerMicron]
# A via whose centre lies within this distance of a pin edge goes
set edge_keepout [expr {round(0.2 * $edge_dbu)}]

# The pin edge of each SRAM: the x where its signal pins lie, with the
# instance's y range
set sram_edges {}
foreach inst [$edge_block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    error "sram_edge_vias: [$inst getName] has no signal pin"
  }
  set west [expr {abs([tcl::mathfunc::min {*}$xs] - [$box xMin])}]
  set east [expr {abs([tcl::mathfunc::max {*}$xs] - [$box xMax])}]
  set edge [expr {$west <= $east ? [$box xMin] : [$box xMax]}]
  lappend sram_edges [list [$inst getName] $edge [$box yMin] [$box yMax]]
}

set edge_removed 0
foreach name {VDD VSS} {
  set net [$edge_block findNet $name]
  if {$net eq "NULL"} { error "sram_edge_vias: no net $name" }
  foreach swire [$net getSWires] {
    set doomed {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M4"} { continue }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach edge $sram_edges {
        lassign $edge inst ex ylo yhi
        if {$y >= $ylo && $y <= $yhi && abs($x - $ex) <= $edge_keepout} {
          lappend doomed $sbox
          break
        }
      }
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
      incr edge_removed
    }
  }
}
puts "sram_edge_vias: removed $edge_removed M4-M5 supply vias within 0.2 um of an SRAM pin edge"
