# Setup repair after placement

# Repair setup on the placed design, so that the clock tree starts from
# timing that the placement can hold; hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
report_worst_slack -max
report_tns
