# Top after global placement

source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
source $::env(DESIGN_DIR)/hub_adopt.tcl
