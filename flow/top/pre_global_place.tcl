# Top before global placement

source $::env(DESIGN_DIR)/scan_taps.tcl
source $::env(DESIGN_DIR)/spine_repeaters.tcl
source $::env(DESIGN_DIR)/channel_repeaters.tcl
