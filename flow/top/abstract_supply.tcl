# Supply pins of the top's abstract

set design $::env(DESIGN_NAME)
set lef $::env(RESULTS_DIR)/$design.lef
set supply_layers {M8 M9}

# Collect the straps of each supply net
# Only stripes count. The short M8 pads of the via stacks down to the slices
# are no place to connect to.
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict lappend straps [$net getName] $layer [format "%.3f %.3f %.3f %.3f" \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
}

# Read the abstract that the layout tool wrote
set handle [open $lef]
set lines [split [read $handle] "\n"]
close $handle

# Rewrite the supply pins from the straps, and drop M8 and M9 from the
# obstructions so that the pins stay reachable. The block keeps its own
# supply layers to itself, which the integration notes state.
set result {}
set pin ""
set in_port 0
set in_obs 0
set dropped 0
set written {}
foreach line $lines {
  set text [string trim $line]

  # Replace the shapes of a supply pin's port
  if {[regexp {^PIN (\S+)$} $text -> name] && [dict exists $straps $name]} {
    set pin $name
  }
  if {$pin ne "" && $text eq "PORT"} {
    lappend result $line
    foreach layer $supply_layers {
      set rects {}
      foreach {shape_layer rect} [dict get $straps $pin] {
        if {$shape_layer eq $layer} {
          lappend rects "        RECT  $rect ;"
        }
      }
      if {![llength $rects]} {
        puts "abstract_supply: $pin has no strap on $layer"
        exit 1
      }
      lappend result "      LAYER $layer ;" {*}$rects
      dict lappend written $pin "[llength $rects] on $layer"
    }
    set in_port 1
    continue
  }
  if {$in_port} {
    if {$text eq "END"} {
      set in_port 0
      set pin ""
      lappend result $line
    }
    continue
  }

  # Leave the supply layers out of the obstructions
  if {$text eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $text eq "END"} {
    set in_obs 0
    set dropped 0
  } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
    set dropped [expr {$layer in $supply_layers}]
  }
  if {!$dropped} {
    lappend result $line
  }
}
foreach name [dict keys $straps] {
  if {![dict exists $written $name]} {
    puts "abstract_supply: $lef has no pin $name"
    exit 1
  }
  puts "abstract_supply: $name straps [join [dict get $written $name] {, }]"
}

set handle [open $lef w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "abstract_supply: rewrote the supply pins of $lef"
