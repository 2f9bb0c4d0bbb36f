# Scan flop swap on the synthesized database

# The constraints name the handshake registers, and the swap rebuilds every
# flop. Swapped before the floorplan reads the constraints, the names find
# the new flops; swapped after, the exceptions would lose their start points.
read_db $::env(VBE_TOP_ODB)
source $::env(COMMON_FLOW_DIR)/scan_swap.tcl
write_db $::env(VBE_TOP_ODB)
