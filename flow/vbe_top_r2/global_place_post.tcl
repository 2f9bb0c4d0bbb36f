# After global placement: constants folded, link stages beside their
# partitions, scan chains, spare cells
source $::env(COMMON_FLOW_DIR)/tie_drivers.tcl

source $::env(VBE_TOP_FLOW)/link_stages.tcl
source $::env(VBE_TOP_FLOW)/scan_chains.tcl
source $::env(COMMON_FLOW_DIR)/spare_cells.tcl
