# SRAM clock pins onto the register tree, chains in tree order, then repair

source $::env(COMMON_FLOW_DIR)/sram_clk_attach.tcl
source $::env(COMMON_FLOW_DIR)/register_mean.tcl

# Port budgets follow the mean register clock arrival, which exists only now,
# so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(VBE_SDC_FILE)
estimate_parasitics -placement

# macro clock lead over the registers
report_wns
set register_mean [vbe_register_mean]
foreach entry $::vbe_sram_clk {
  set name "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts [format "post_cts: macro clock %s at %.1f ps, %.1f ps ahead of the register mean %.1f ps" \
    $name $arrival [expr {$register_mean - $arrival}] $register_mean]
}

# Chains in tree order, then port registers near the mean arrival: the new
# order brings new flops to the ends of the chains, at the scan ports.
source $::env(COMMON_FLOW_DIR)/scan_order.tcl
source $::env(COMMON_FLOW_DIR)/port_clock.tcl

repair_timing_helper
detailed_placement
global_connect
