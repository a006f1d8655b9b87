# Block abstract, one corner a session

set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_SOURCE)
set design $::env(DESIGN_NAME)

# Read the block at the chosen stage with this corner's libraries alone
read_db $::env(RESULTS_DIR)/$stage.odb
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# Read the constraints without input drivers, which a timing model would
# count into every arc. The top's constraints set their drivers whatever the
# variable says, so the command is also left out while they are read.
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
rename set_driving_cell abstract_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(CONSTRAINTS_SDC)
rename set_driving_cell ""
rename abstract_set_driving_cell set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the stage's parasitics, or those that ABSTRACT_SPEF names
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  if {![file exists $::env(ABSTRACT_SPEF)]} {
    error "abstract: ABSTRACT_SPEF names $::env(ABSTRACT_SPEF), which does not exist"
  }
  read_spef $::env(ABSTRACT_SPEF)
  puts "abstract: parasitics from $::env(ABSTRACT_SPEF)"
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Write the timing view, and the LEF once
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
puts "abstract: wrote ${design}_$corner.lib from $stage"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
  puts "abstract: wrote $design.lef from $stage"
}
