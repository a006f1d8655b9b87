# Clock insertion and skew report

# Insertion delay is measured without the OCV derates, as the tree builder
# reports it. Every figure is judged at the corner loaded, one corner a run.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock report: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

set odb_file [need CLOCK_ODB]
set sdc_file [need CLOCK_SDC]
set corner [need CLOCK_CORNER]
set lib_files [need CLOCK_LIBS]
set rc_file [need CLOCK_RC]
set port_patterns {pdcp_* lega_* legb_* axil_*}
if {[info exists ::env(CLOCK_PORTS)]} {
  set port_patterns $::env(CLOCK_PORTS)
}

# Limits of the specification, in ps
set insertion_limit [dict create clk_core 650.0 clk_axil 760.0]
set skew_limit 120.0
set offset_limit 60.0
set port_spread_limit 30.0

set failures {}
proc judge {what value limit} {
  if {$value > $limit} {
    lappend ::failures [format "%s %.1f ps over its limit of %.1f ps" $what $value $limit]
    return "OVER"
  }
  return "ok"
}

proc stats {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}

# Load the design at one corner
puts "clock report: $odb_file at the $corner corner"
foreach lib_file $lib_files {
  if {![file exists $lib_file]} {
    puts "clock report: FAIL, no Liberty file $lib_file"
    exit 2
  }
  read_liberty $lib_file
}
if {![file exists $odb_file] || ![file exists $sdc_file]} {
  puts "clock report: FAIL, missing $odb_file or $sdc_file"
  exit 2
}
read_db $odb_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate
source $rc_file
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Read the blocks' internal latency as min, mean and max for this corner
set block_latency {}
if {[info exists ::env(CLOCK_BLOCK_LATENCY)]} {
  set block_latency $::env(CLOCK_BLOCK_LATENCY)
}

set block [ord::get_db_block]

# Find the registers on port paths, through logic in both directions
set port_flops [dict create]
set pending {}
set seen [dict create]
foreach pattern $port_patterns {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend pending [list [$bterm getNet] [string tolower [$bterm getIoType]]]
  }
}
while {[llength $pending]} {
  lassign [lindex $pending end] net direction
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen "$direction [$net getName]"]} {
    continue
  }
  dict set seen "$direction [$net getName]" 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$direction eq "input" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "output" && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      dict set port_flops [$inst getName] 1
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {($direction eq "input" && [$other isOutputSignal]) || ($direction eq "output" && [$other isInputSignal])} {
        lappend pending [list [$other getNet] $direction]
      }
    }
  }
}
puts "clock report: [dict size $port_flops] registers on port paths"

# Sort every clock sink by kind
set arrivals [dict create]
set clocks_seen [dict create]
set unclear 0
foreach pin [get_pins -hierarchical *] {
  set register_clock [string is true -strict [get_property $pin is_register_clock]]
  if {![string is true -strict [get_property $pin is_clock]] && !$register_clock} {
    continue
  }
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclear
    continue
  }
  set clock [get_name $clocks]
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master isSequential] && $register_clock} {
    set kind flop
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } else {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "clock report: FAIL, no arrival at [get_full_name $pin]"
    exit 1
  }
  dict set clocks_seen $clock 1
  dict lappend arrivals $clock/$kind [list [get_full_name $pin] $arrival [dict exists $port_flops [$inst getName]]]
}
if {$unclear} {
  puts "clock report: FAIL, $unclear clock pins are reached by no clock or by several"
  exit 1
}
if {![dict exists $clocks_seen clk_core]} {
  puts "clock report: FAIL, no sink of clk_core was found"
  exit 1
}

# Report each clock
set core_mean ""
foreach clock [lsort -decreasing [dict keys $clocks_seen]] {
  puts ""
  puts "clock $clock, $corner corner"
  set flop_values {}
  set port_values {}
  set all_min {}
  set all_max {}
  if {[dict exists $arrivals $clock/flop]} {
    foreach sink [dict get $arrivals $clock/flop] {
      lappend flop_values [lindex $sink 1]
      if {[lindex $sink 2]} {
        lappend port_values [lindex $sink 1]
      }
    }
  }
  if {![llength $flop_values]} {
    puts "clock report: FAIL, $clock reaches no register of the top"
    exit 1
  }
  lassign [stats $flop_values] low mean high
  lappend all_min $low
  lappend all_max $high
  puts [format "  top registers  %5d  insertion %6.1f %6.1f %6.1f  skew %6.1f" [llength $flop_values] $low $mean $high \
    [expr {$high - $low}]]
  set ordered [lsort -real -index 1 [dict get $arrivals $clock/flop]]
  puts [format "    earliest %s at %.1f, latest %s at %.1f" {*}[lrange [lindex $ordered 0] 0 1] {*}[lrange [lindex $ordered end] 0 1]]
  set flop_mean $mean
  if {$clock eq "clk_core"} {
    set core_mean $mean
  }
  if {[dict exists $arrivals $clock/gate]} {
    set values {}
    foreach sink [dict get $arrivals $clock/gate] {
      lappend values [lindex $sink 1]
    }
    lassign [stats $values] low mean high
    puts [format "  clock gates    %5d  insertion %6.1f %6.1f %6.1f" [llength $values] $low $mean $high]
  }

  # Port registers against their mean
  if {[llength $port_values]} {
    lassign [stats $port_values] low mean high
    set spread [expr {max($high - $mean, $mean - $low)}]
    puts [format "  port registers %5d  insertion %6.1f %6.1f %6.1f  from mean %5.1f  %s" [llength $port_values] \
      $low $mean $high $spread [judge "$clock port registers from their mean" $spread $port_spread_limit]]
  } else {
    puts "  port registers none found"
  }

  # Slice registers from the pin's arrival and the internal latency
  set worst_offset ""
  if {[dict exists $arrivals $clock/block]} {
    if {[llength $block_latency] != 3} {
      puts "clock report: FAIL, $clock reaches blocks but CLOCK_BLOCK_LATENCY gives no min, mean and max"
      exit 1
    }
    lassign $block_latency inner_min inner_mean inner_max
    foreach sink [lsort -index 0 [dict get $arrivals $clock/block]] {
      lassign $sink name arrival
      set low [expr {$arrival + $inner_min}]
      set mean [expr {$arrival + $inner_mean}]
      set high [expr {$arrival + $inner_max}]
      lappend all_min $low
      lappend all_max $high
      set offset [expr {abs($mean - $flop_mean)}]
      if {$worst_offset eq "" || $offset > $worst_offset} {
        set worst_offset $offset
      }
      puts [format "  %-30s pin %6.1f  registers %6.1f %6.1f %6.1f  offset %+6.1f" $name $arrival $low $mean $high \
        [expr {$mean - $flop_mean}]]
    }
  }

  # Both levels together
  lassign [stats $all_min] low
  lassign [stats $all_max] _ _ high
  if {[dict exists $insertion_limit $clock]} {
    puts [format "  insertion, both levels   %6.1f to %6.1f  %s" $low $high \
      [judge "$clock insertion" $high [dict get $insertion_limit $clock]]]
  }
  puts [format "  skew, both levels        %6.1f  %s" [expr {$high - $low}] \
    [judge "$clock skew across both levels" [expr {$high - $low}] $skew_limit]]
  if {$worst_offset ne ""} {
    puts [format "  hub-to-slice mean offset %6.1f  %s" $worst_offset \
      [judge "$clock hub-to-slice mean offset" $worst_offset $offset_limit]]
  }
  if {$clock eq "clk_axil" && $core_mean ne ""} {
    puts [format "  mean against clk_core's top registers %+6.1f" [expr {$flop_mean - $core_mean}]]
  }
}

# Verdict
puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "clock report: $failure"
  }
  puts "clock report: FAIL at the $corner corner"
  exit 1
}
puts "clock report: PASS at the $corner corner"
exit 0
