# Before the clock tree: SRAM and partition clock pins off the clock net

source $::env(COMMON_FLOW_DIR)/pre_cts.tcl

# The tree builder clusters the partitions' pins with the clock gates on one
# macro tree, so a leaf that drives a partition also sets the latency of the
# registers behind its gates, and the insertion delay that it allows for the
# partitions clocks those registers early. The pins get a branch of their
# own once the tree is built (clock_balance.tcl).
set ::vbe_partition_clk {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "vbe_part"} { continue }
  set it [$inst findITerm core_clk]
  lappend ::vbe_partition_clk [list $it [[$it getNet] getName]]
  $it disconnect
}
puts "vbe_top pre_cts: [llength $::vbe_partition_clk] partition clock pins taken off the clock net"
if {[llength $::vbe_partition_clk] != 4} {
  error "vbe_top pre_cts: expected four partition clock pins"
}
