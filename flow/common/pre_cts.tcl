# Before the clock tree: SRAM clock pins off the clock net
source $::env(COMMON_FLOW_DIR)/sram_clk_detach.tcl
