# After the tree: the partitions' clock branch, then SRAM clocks and repair

source $::env(VBE_TOP_FLOW)/clock_balance.tcl

# The top's own tree spreads by up to 200 ps from one end of the strip to the
# other, so hold repair needs more buffers than the tool's default limit of
# 20% of the instances (RSZ-0060 after 8,464 buffers).
set ::env(VBE_MAX_BUFFER_PERCENT) 50
source $::env(COMMON_FLOW_DIR)/post_cts.tcl
