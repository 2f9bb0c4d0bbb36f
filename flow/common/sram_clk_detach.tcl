# SRAM clock pins leave the clock net before the tree is built
#
# The tree builder puts macro clock pins on a macro tree of their own, which
# clocks the SRAMs well apart from the registers that talk to them and costs
# hold buffers on every SRAM pin. Each macro clock pin is taken off its net
# here and hung on the register tree by sram_clk_attach.tcl once the tree is
# built. The list is kept in ::vbe_sram_clk for that script, which runs in
# the same session.

set ::vbe_sram_clk {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} { continue }
  foreach it [$inst getITerms] {
    if {[[$it getMTerm] getSigType] ne "CLOCK" &&
        ![regexp {^[rw]?clk$} [[$it getMTerm] getName]]} { continue }
    set net [$it getNet]
    if {$net eq "NULL"} { continue }
    lappend ::vbe_sram_clk [list $it [$net getName]]
    $it disconnect
  }
}
puts "sram_clk_detach: [llength $::vbe_sram_clk] macro clock pins taken off the clock net"
if {[llength $::vbe_sram_clk] == 0} {
  error "sram_clk_detach: no macro clock pin found"
}
