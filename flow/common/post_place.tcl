# Setup repair after placement

# Repair setup on the placed design, so that the clock tree starts from
# timing that the placement can hold; hold waits for the tree. The stage
# that runs this hook does not load the list of cells to avoid, so set it
# here, or repair resizes to the weak cells that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)

# Keep each input port's own buffer, where the level asks for it: the repair
# removes buffers that it finds idle, and every port needs one. The port
# buffering leaves out some ports (tick_advance of the slice), which get one
# here.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept 0
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getName] in $clock_ports
        || ([info exists ::env(PORT_BUFFER_SKIP)] && [string match $::env(PORT_BUFFER_SKIP) [$bterm getName]])} {
      continue
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set inst [[lindex $loads 0] getInst]
      incr kept
    } else {
      set box [$bterm getBBox]
      set inst_name [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [[$bterm getNet] getName]] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name port_buffer]
      set inst [$block findInst [get_name $inst_name]]
      puts "post_place: [$bterm getName] buffered by [$inst getName]"
      incr added
    }
    set_dont_touch [get_cells [$inst getName]]
  }
  puts "post_place: kept $kept port buffers from removal, added $added"
}

# Take the level's own wire estimates again, which this stage replaced by
# the platform's
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
}
estimate_parasitics -placement
repair_timing_helper -setup

# Repair once more where ends still miss. A pass that starts far from the
# target takes fewer steps, and the second starts near it.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing_helper -setup
}
# Run the level's own upkeep of its regions ahead of legalization
if {[info exists ::env(LEGALIZE_HOOK_TCL)]} {
  source $::env(LEGALIZE_HOOK_TCL)
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_tns
