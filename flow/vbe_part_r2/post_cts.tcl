# SRAM clock pins onto the register tree, chains in tree order, then repair

source $::env(COMMON_FLOW_DIR)/sram_clk_attach.tcl

# SRAM clock buffers off the outer rows, here rather than in the ECO
# sram_clk_attach.tcl puts each buffer beside its macro's clock pin, which
# for the north macro row is at the die's edge. Release 1.1's ECO moved
# those buffers VBE_SRAM_CLOCK_KEEPOUT um inside the core for the static
# drop there (0.851% at clkbuf_sram_11 in run P8). Release 2.0's partition
# ECO did the same on its routed database and so routed the tree's level-2
# nets again, and its detailed route then failed (run RH2). Here the
# buffers go to the same rows before the repair and its legalization, and
# the ECO moves none.
set keepout_um $::env(VBE_SRAM_CLOCK_KEEPOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round($keepout_um * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMax] - $keepout} {
    set y [expr {[$core yMax] - $keepout}]
  } elseif {[$box yMin] < [$core yMin] + $keepout} {
    set y [expr {[$core yMin] + $keepout}]
  } else {
    continue
  }
  $inst setLocation [$box xMin] $y
  incr moved
}
puts "post_cts: $moved SRAM clock buffers moved $keepout_um um inside the core's north and south edges"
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
