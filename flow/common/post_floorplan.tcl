# After the floorplan: scan flop swap, stronger constant drivers
source $::env(COMMON_FLOW_DIR)/scan_swap.tcl
source $::env(COMMON_FLOW_DIR)/tie_drivers.tcl
