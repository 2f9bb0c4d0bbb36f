# After global placement: constants folded, link stages beside their
# partitions, the distributors' link flops beside their select logic, scan
# chains, spare cells
source $::env(COMMON_FLOW_DIR)/tie_drivers.tcl

source $::env(VBE_TOP_FLOW)/link_stages.tcl
source $::env(VBE_TOP_R2_FLOW)/dist_flops.tcl
source $::env(VBE_TOP_FLOW)/scan_chains.tcl
source $::env(COMMON_FLOW_DIR)/spare_cells.tcl
