# Scan chain stitching by location

set block [ord::get_db_block]
set column_width [expr {20.0 * [$block getDbUnitsPerMicron]}]

# Trace a clock net back to its port, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# The net that a port reaches, past the buffer that the flow put on it
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Remove a tie cell that no longer drives anything
proc remove_if_unloaded {net} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# Drive a scan output port from a net, through the port's buffer if it has one
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input connect $net
      remove_if_unloaded $old
      return
    }
  }
  # Give the port a buffer of its own, as every switching port has
  $bterm disconnect
  remove_if_unloaded $port_net
  set base [string map {"\[" _ "\]" ""} $name]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master ${base}_buffer]
  set output [odb::dbNet_create $block ${base}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $bterm connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Group the scan flops by the clock port that reaches them
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan: no clock port reaches [$inst getName]"
  }
  dict lappend flops $clock $inst
}

# Share each clock's flops out over its chains
set chains [dict create]
foreach {index clock} $::env(SCAN_CHAINS_PLAN) {
  dict lappend chains $clock $index
}
foreach clock [dict keys $flops] {
  if {![dict exists $chains $clock]} {
    error "scan: no chain for the [llength [dict get $flops $clock]] flops on $clock"
  }
}

foreach clock [dict keys $chains] {
  set indexes [dict get $chains $clock]
  set members [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]

  # Order the flops in columns, up one column and down the next
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach item [lsort -command {apply {{a b} {
      set by_column [expr {[lindex $a 0] - [lindex $b 0]}]
      expr {$by_column != 0 ? $by_column : [lindex $a 1] - [lindex $b 1]}
    }}} $keyed] {
    lappend ordered [lindex $item 2]
  }

  # Cut the order into equal chains and wire each one
  set count [llength $indexes]
  set per_chain [expr {([llength $ordered] + $count - 1) / $count}]
  if {$per_chain > $::env(SCAN_CHAIN_LIMIT)} {
    error "scan: $per_chain flops a chain on $clock, over the limit of $::env(SCAN_CHAIN_LIMIT)"
  }
  foreach index $indexes {
    set chain [lrange $ordered 0 [expr {$per_chain - 1}]]
    set ordered [lrange $ordered $per_chain end]
    if {[llength $chain] == 0} {
      error "scan: chain $index on $clock has no flops"
    }
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_port "scan_out\[$index\]" $previous
    puts "scan: chain $index on $clock holds [llength $chain] flops"
  }
}

# Tie the new port buffers to the supplies
global_connect
