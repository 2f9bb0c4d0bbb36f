# After the tree: the partitions' clock branch, then SRAM clocks and repair

source $::env(VBE_TOP_FLOW)/clock_balance.tcl
source $::env(COMMON_FLOW_DIR)/post_cts.tcl
