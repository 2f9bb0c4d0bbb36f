# SRAM clock pins onto the register tree, then constraints and repair once
# the tree is built

source $::env(COMMON_FLOW_DIR)/sram_clk_attach.tcl

# Port budgets follow the mean register clock arrival, which exists only now,
# so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(VBE_SDC_FILE)
estimate_parasitics -placement
# A level may allow hold repair more buffers than the tool's 20% of its
# instances (VBE_MAX_BUFFER_PERCENT).
if {[info exists ::env(VBE_MAX_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(VBE_MAX_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
detailed_placement
global_connect
