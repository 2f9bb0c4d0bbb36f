# SRAM clock pins join the register tree
#
# Each macro clock pin that sram_clk_detach.tcl took off is connected to the
# nearest leaf net of the tree built from its old net: a net driven by a
# clock buffer of the tree that drives register clock pins, with no clock
# gate between it and the root. The SRAM is then clocked at
# the latency of the registers around it. A pin whose old net got no tree
# (no leaf found) goes back to its old net, and the script stops.

# True when the buffer's input reaches the root net through buffers and
# inverters only, that is, through no clock gate.
proc vbe_ungated {drv root} {
  set inst [$drv getInst]
  for {set depth 0} {$depth < 64} {incr depth} {
    set in ""
    foreach it [$inst getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL"} { set in [$it getNet] }
    }
    if {$in eq ""} { return 0 }
    if {[$in getName] eq $root} { return 1 }
    set up ""
    foreach it [$in getITerms] {
      if {[$it isOutputSignal]} { set up [$it getInst] }
    }
    if {$up eq ""} { return 0 }
    set m [[$up getMaster] getName]
    if {![string match BUF* $m] && ![string match INV* $m]} { return 0 }
    set inst $up
  }
  return 0
}

proc vbe_leaf_nets {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set drv ""
    set flops 0
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set drv $it
      } elseif {[[$it getMTerm] getName] eq "CLK" &&
                [[[$it getInst] getMaster] isSequential]} {
        incr flops
      }
    }
    if {$drv eq "" || $flops == 0} { continue }
    set m [[[$drv getInst] getMaster] getName]
    if {![string match BUF* $m] && ![string match INV* $m]} { continue }
    if {![string match clkbuf_* [[$drv getInst] getName]]} { continue }
    if {![vbe_ungated $drv $root]} { continue }
    lappend leaves [list $net $drv]
  }
  return $leaves
}

set roots {}
foreach entry $::vbe_sram_clk { lappend roots [lindex $entry 1] }
set roots [lsort -unique $roots]
if {[llength $roots] != 1} { error "sram_clk_attach: macro clocks on [llength $roots] nets: $roots" }
set root [lindex $roots 0]
set leaves [vbe_leaf_nets $root]
puts "sram_clk_attach: [llength $leaves] leaf nets in the tree"
set missing 0
foreach entry $::vbe_sram_clk {
  lassign $entry it old
  lassign [$it getAvgXY] ok px py
  if {!$ok} { error "sram_clk_attach: no pin shape on [[$it getInst] getName]" }
  set best ""
  set bestd 0
  foreach leaf $leaves {
    lassign $leaf net drv
    lassign [$drv getAvgXY] ok dx dy
    set d [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $d < $bestd} { set best $net; set bestd $d }
  }
  if {$best eq ""} {
    $it connect [[ord::get_db_block] findNet $old]
    incr missing
    continue
  }
  $it connect $best
  puts [format "sram_clk_attach: %s/%s on %s, %.1f um from its driver" \
    [[$it getInst] getName] [[$it getMTerm] getName] [$best getName] \
    [expr {$bestd / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
if {$missing > 0} {
  error "sram_clk_attach: $missing macro clock pins found no leaf net"
}
