# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the clock's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
# Run the level's own upkeep of its regions ahead of legalization
if {[info exists ::env(LEGALIZE_HOOK_TCL)]} {
  source $::env(LEGALIZE_HOOK_TCL)
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
