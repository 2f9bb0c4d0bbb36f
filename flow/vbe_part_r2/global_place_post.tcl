# After global placement: constants folded, scan chains, spare cells
source $::env(COMMON_FLOW_DIR)/tie_drivers.tcl
source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl
source $::env(COMMON_FLOW_DIR)/spare_cells.tcl
