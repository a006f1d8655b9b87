# Setup repair after placement

# Repair setup on the placed design, so that the clock tree starts from
# timing that the placement can hold; hold waits for the tree. The stage
# that runs this hook does not load the list of cells to avoid, so set it
# here, or repair resizes to the weak cells that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)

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
