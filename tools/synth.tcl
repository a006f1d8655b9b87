# Synthesis script

# Read the slow corner's libraries, whose first file sets the units
set libraries $::env(LIB_FILES)
foreach library $libraries {
  read_liberty $library
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# Name the sources from the file list, relative to the checkout
proc read_file_list {root list_file} {
  set sources {}
  set channel [open [file join $root $list_file]]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
      continue
    }
    if {[regexp {^-f\s+(\S+)$} $line -> nested]} {
      lappend sources {*}[read_file_list $root $nested]
    } elseif {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
      read_rtl -include [file join $root $folder]
    } else {
      lappend sources [file join $root $line]
    }
  }
  close $channel
  return $sources
}
set sources [read_file_list $::env(PROJECT_ROOT) $::env(RTL_FILELIST)]
puts "synth: [llength $sources] source files for $::env(DESIGN_NAME)"

# Keep the hardened blocks and their views apart
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
foreach module $blackboxes {
  read_rtl -blackbox $module
}
set parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]
foreach parameter $parameters {
  read_rtl -parameter $parameter
}
# Keep the modules that the floorplan places by name whole
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}
read_rtl -top $::env(DESIGN_NAME) {*}$sources

# Keep every register of the text, with its own polarity, so that the
# netlist pairs with the RTL by name in the equivalence check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Tie cells
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT) -per_port

# Constraints, which may source the sign-off helpers
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high

# Reports and netlist
set reports $::env(REPORTS_DIR)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(RESULTS_DIR)/1_2_yosys.v
puts "synth: wrote $::env(RESULTS_DIR)/1_2_yosys.v"
