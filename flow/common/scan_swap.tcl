# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set skip_pattern $::env(SCAN_SKIP)

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan: no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Swap each plain flop for the scan flop of its size, keeping its name and nets.
# Synchronizer flops stay plain and off the chains.
set swapped 0
set skipped 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge size suffix]} {
    if {[regexp {^(DFF|SDF|DH|DL)} $master] && ![string match $skip_pattern [$inst getName]]} {
      lappend others "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  if {[string match $skip_pattern $name]} {
    incr skipped
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_$suffix]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $master"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# Flops that no scan flop replaces must be looked at
if {[llength $others]} {
  puts "scan: [llength $others] flops without a scan twin, for example [lindex $others 0]"
  error "scan: flops left off the chains"
}
puts "scan: swapped $swapped flops for scan flops, left $skipped synchronizer flops plain"
