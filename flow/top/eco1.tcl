# Notice counters and revision field, on the released top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# Record every cell's place, to prove at the end that none moved
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
}

source $::env(DESIGN_DIR)/eco1_procs.tcl
set pins_before [net_pins $block]

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the released database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is on no net"
  }
  return $net
}

# Write brackets in new names as the database holds them in flattened names
proc flat_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc new_net {block name} {
  set net [odb::dbNet_create $block [flat_name $name]]
  if {$net eq "NULL"} {
    error "eco1: net $name exists already"
  }
  return $net
}

set added {}
proc add_cell {block master name connections} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell_master [flat_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: instance $name exists already"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

# Take the counters' cells from the patched synthesis
# Give each register output that the new cells read a buffer of its own
# beside the register, so that the new loads and their wires hang on new
# nets, which the repair may buffer further. A notice register stands by
# its leg's port, far from the register block.
set sources [dict create]
proc source_net {block driver pin} {
  set key "[$driver getName]/$pin"
  if {![dict exists $::sources $key]} {
    set index [dict size $::sources]
    set net [new_net $block "eco1_net_source_$index"]
    set buffer [add_cell $block $::env(ECO1_SOURCE_BUFFER) "eco1_source_$index" [dict create A [pin_net $driver $pin] Y $net]]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    if {[$driver getGroup] ne "NULL"} {
      [$driver getGroup] addInst $buffer
    }
    dict set ::sources $key $net
  }
  return [dict get $::sources $key]
}

source $::env(ECO1_CONE)
set nets [dict create]
dict for {name driver} $cone_boundary {
  dict set nets $name [source_net $block [find_inst $block [lindex $driver 0]] [lindex $driver 1]]
}
set registers $cone_registers
set flops {}
foreach cell $cone_cells {
  lassign $cell name master pins
  set connections [dict create]
  dict for {pin net_name} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [new_net $block "eco1_net$net_name"]
    }
    dict set connections $pin [dict get $nets $net_name]
  }

  # Swap each flop for the scan flop of its size, as the flow does
  if {$name in $registers} {
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge size suffix]} {
      error "eco1: register $name is a $master"
    }
    lappend flops [add_cell $block SDF${edge}x${size}_$suffix $name $connections]
  } else {
    add_cell $block $master "eco1_$name" $connections
  }
}
puts "eco1: [llength $cone_cells] cells of the counters from the synthesis ([llength $flops] flops), [dict size $::sources] source buffers"

# Build the read term of the counters and the revision. The released read
# multiplexer gives 0 at 0x030 and 0x034 and in ID[15:8], so the new fields
# are ORed into the next value of access_rdata, gated as the register loads:
# a request not yet answered, out of reset. The inputs are the registers'
# QN outputs, the complements of their values.
set addr_n {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend addr_n [source_net $block [find_inst $block "u_axil.access_addr\[$bit\]\$_DFF_P_"] QN]
}
set req_n [source_net $block [find_inst $block "u_axil.access_req\$_DFFE_PP_"] QN]
set ack_n [source_net $block [find_inst $block "u_regs.access_ack\$_SDFFE_PP0P_"] QN]
set rst_n [source_net $block [find_inst $block "u_hub_reset_last.stage\$_DFF_P_"] QN]

# Decode the three addresses: bits 9 to 4 and 1 low for all of them
set term [dict create]
foreach name {req high low free base both a0 sel_c_n sel_d_n sel_id} {
  dict set term $name [new_net $block "eco1_net_read_$name"]
}
add_cell $block INVx1_ASAP7_75t_R eco1_read_req [dict create A $req_n Y [dict get $term req]]
add_cell $block AND3x1_ASAP7_75t_R eco1_read_high \
  [dict create A [lindex $addr_n 9] B [lindex $addr_n 8] C [lindex $addr_n 7] Y [dict get $term high]]
add_cell $block AND4x1_ASAP7_75t_R eco1_read_low \
  [dict create A [lindex $addr_n 6] B [lindex $addr_n 5] C [lindex $addr_n 4] D [lindex $addr_n 1] Y [dict get $term low]]
add_cell $block AND4x1_ASAP7_75t_R eco1_read_free \
  [dict create A $ack_n B $rst_n C [dict get $term high] D [dict get $term low] Y [dict get $term free]]
add_cell $block AND2x2_ASAP7_75t_R eco1_read_base \
  [dict create A [dict get $term free] B [dict get $term req] Y [dict get $term base]]
add_cell $block NOR2x1_ASAP7_75t_R eco1_read_both \
  [dict create A [lindex $addr_n 3] B [lindex $addr_n 2] Y [dict get $term both]]
add_cell $block INVx1_ASAP7_75t_R eco1_read_a0 [dict create A [lindex $addr_n 0] Y [dict get $term a0]]

# 0x030 (word 0x00C), 0x034 (word 0x00D) and ID (word 0x000)
add_cell $block NAND3x2_ASAP7_75t_R eco1_read_sel_c \
  [dict create A [dict get $term base] B [dict get $term both] C [lindex $addr_n 0] Y [dict get $term sel_c_n]]
add_cell $block NAND3x2_ASAP7_75t_R eco1_read_sel_d \
  [dict create A [dict get $term base] B [dict get $term both] C [dict get $term a0] Y [dict get $term sel_d_n]]
add_cell $block AND4x1_ASAP7_75t_R eco1_read_sel_id \
  [dict create A [dict get $term base] B [lindex $addr_n 3] C [lindex $addr_n 2] D [lindex $addr_n 0] Y [dict get $term sel_id]]

# OR each bit's term into the register's next value
set counters {}
foreach side {a b} {
  set bits {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend bits [pin_net [find_inst $block "u_regs.notices_${side}\[$bit\]\$_SDFF_PP0_"] QN]
  }
  dict set counters $side $bits
}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [find_inst $block "u_regs.access_rdata\[$bit\]\$_SDFFE_PP0P_"]
  set old [pin_net $flop D]
  set field [new_net $block "eco1_net_read_field_$bit"]
  set next [new_net $block "eco1_net_read_next_$bit"]
  add_cell $block OAI22x1_ASAP7_75t_R "eco1_read_field_$bit" \
    [dict create A1 [dict get $term sel_c_n] A2 [lindex [dict get $counters a] $bit] \
      B1 [dict get $term sel_d_n] B2 [lindex [dict get $counters b] $bit] Y $field]
  [$flop findITerm D] disconnect
  if {$bit == 8} {
    add_cell $block OR3x1_ASAP7_75t_R "eco1_read_next_$bit" [dict create A $old B $field C [dict get $term sel_id] Y $next]
  } else {
    add_cell $block OR2x2_ASAP7_75t_R "eco1_read_next_$bit" [dict create A $old B $field Y $next]
  }
  [$flop findITerm D] connect $next
}
puts "eco1: [llength $::added] cells in all"

# Place the counters beside the register block and the read term beside
# access_rdata, then legalize them into the free sites there. Only the
# filler cells in the boxes around those places make room.
proc centroid {block pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "eco1: no instance matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set counter_place [centroid $block {u_regs.*_beats_*}]
set read_place [centroid $block {u_regs.access_rdata*}]
puts [format "eco1: counters at %.1f %.1f um, read term at %.1f %.1f um" \
  {*}[lmap value [concat $counter_place $read_place] {expr {$value / double($dbu)}}]]

set half [expr {round($::env(ECO1_ROOM_UM) * $dbu / 2)}]
set room {}
foreach place [list $counter_place $read_place] {
  lassign $place x y
  lappend room [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
set near [expr {round(2.0 * $dbu)}]
foreach inst $::added {
  if {[string match eco1_source_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend room [list [expr {$x - $near}] [expr {$y - $near}] [expr {$x + $near}] [expr {$y + $near}]]
  }
}
puts "eco1: [remove_fillers_in $block $room] filler cells removed to make room"

# The new cells join the group of the register block, whose region
# holds the hub's cells
set hub_group [[find_inst $block "u_regs.access_rdata\[0\]\$_SDFFE_PP0P_"] getGroup]
foreach inst $::added {
  set name [$inst getName]
  if {$hub_group ne "NULL" && ![string match eco1_source_* $name]} {
    $hub_group addInst $inst
  }
  if {![string match eco1_source_* $name]} {
    $inst setLocation {*}[expr {[string match eco1_read* $name] ? $read_place : $counter_place}]
    $inst setPlacementStatus PLACED
  }
}
legalize_only $block $::added

# Hang each new flop on the nearest leaf buffer of the core clock's tree,
# with a few new sinks at most on any one buffer, and take scan_en from the
# nearest existing scan flop
proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}
set leaves {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && $inst ni $flops && [string match u_regs.* [$inst getName]]} {
    lappend scan_flops $inst
    set leaf [[[$inst findITerm CLK] getNet] getName]
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ni $leaves} {
        lappend leaves [$iterm getInst]
      }
    }
  }
}
puts "eco1: [llength $leaves] leaf buffers drive the register block"
set taken [dict create]
foreach flop $flops {
  set best ""
  foreach leaf [lsort -command [list apply {{flop a b} {expr {[distance $flop $a] - [distance $flop $b]}}} $flop] $leaves] {
    if {![dict exists $taken [$leaf getName]] || [dict get $taken [$leaf getName]] < $::env(ECO1_SINKS_PER_LEAF)} {
      set best $leaf
      break
    }
  }
  if {$best eq ""} {
    error "eco1: no leaf buffer is left for [$flop getName]"
  }
  dict incr taken [$best getName]
  [$flop findITerm CLK] connect [[$best findITerm Y] getNet]
  set nearest [lindex [lsort -command [list apply {{flop a b} {expr {[distance $flop $a] - [distance $flop $b]}}} $flop] $scan_flops] 0]
  [$flop findITerm SE] connect [pin_net $nearest SE]
}
dict for {leaf count} $taken {
  puts "eco1: $leaf drives $count new flops"
}

# Stitch the new flops into the top's own chain at the register block's
# flop nearest to them: that flop's scan output goes through the new flops,
# in nearest-neighbour order, before it reaches the next flop of the chain
set first_place [centroid $block {u_regs.notices_*}]
set anchor ""
foreach inst [lsort -command [list apply {{place a b} {
    lassign $place x y
    lassign [$a getLocation] xa ya
    lassign [$b getLocation] xb yb
    expr {(abs($xa - $x) + abs($ya - $y)) - (abs($xb - $x) + abs($yb - $y))}
  }} $first_place] $scan_flops] {
  foreach iterm [[pin_net $inst QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set anchor $inst
      set next_si $iterm
      break
    }
  }
  if {$anchor ne ""} {
    break
  }
}
if {$anchor eq ""} {
  error "eco1: no flop of the register block feeds another flop's scan input"
}
set chain_net [pin_net $anchor QN]
$next_si disconnect
set left $flops
set previous $anchor
set order {}
while {[llength $left]} {
  set nearest [lindex [lsort -command [list apply {{from a b} {expr {[distance $from $a] - [distance $from $b]}}} $previous] $left] 0]
  set left [lsearch -all -inline -not -exact $left $nearest]
  [$nearest findITerm SI] connect $chain_net
  set chain_net [pin_net $nearest QN]
  lappend order $nearest
  set previous $nearest
}
$next_si connect $chain_net
puts "eco1: [llength $order] flops stitched after [$anchor getName], before [[$next_si getInst] getName]"

# Connect the supplies of the new cells
global_connect

# Prove that no cell of the released top moved
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: $name was removed"
  }
  if {[concat [$inst getLocation] [$inst getOrient]] ne $place} {
    puts "eco1: $name moved from $place"
    incr moved
  }
}
if {$moved} {
  error "eco1: $moved cells of the released top moved"
}
foreach inst $::added {
  lassign [$inst getLocation] x y
  puts [format "eco1: placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Route the nets whose pins changed, and fill the rows again
reroute_changed $block $pins_before eco1_insert

# List the new cells for the timing sessions, which add their repairs
set list [open $::env(RESULTS_DIR)/5_1_eco1_insert.cells w]
foreach inst $::added {
  puts $list [$inst getName]
}
close $list

write_db $::env(RESULTS_DIR)/5_1_eco1_insert.odb
puts "eco1: wrote 5_1_eco1_insert.odb"
