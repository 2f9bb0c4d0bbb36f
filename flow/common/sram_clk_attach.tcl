# SRAM clock pins join the register tree
#
# Each macro that sram_clk_detach.tcl took off the clock net is clocked from
# the nearest leaf of the tree built from its old net (a clock buffer that
# drives register clock pins, with no clock gate between it and the root), so
# the SRAM sees the latency of the registers around it. A pin that finds no
# leaf goes back to its old net, and the script stops.

# True when the buffer's input reaches the root net through buffers and
# inverters only, that is, through no clock gate.
proc vbe_ungated {drv root} {
  set inst [$drv getInst]
  for {set depth 0} {$depth < 256} {incr depth} {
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
# Each macro gets a clock buffer of its own beside the nearest leaf buffer,
# driven from the same parent net. A macro clock pin is 25 fF, as much as a
# leaf's registers together, so on the leaf itself it broke the clock slew
# limit.
set block [ord::get_db_block]
set missing 0
set buffers {}
foreach entry $::vbe_sram_clk {
  lassign $entry it old
  set macro [$it getInst]
  lassign [$it getAvgXY] ok px py
  if {!$ok} { error "sram_clk_attach: no pin shape on [$macro getName]" }
  if {[dict exists $buffers [$macro getName]]} {
    $it connect [dict get $buffers [$macro getName]]
    continue
  }

  # nearest leaf buffer
  set best ""
  set bestd 0
  foreach leaf $leaves {
    lassign $leaf net drv
    lassign [$drv getAvgXY] ok dx dy
    set d [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $d < $bestd} { set best $drv; set bestd $d }
  }
  if {$best eq ""} {
    $it connect [$block findNet $old]
    incr missing
    continue
  }

  # a buffer of the same kind on the leaf buffer's input net
  set leaf_buffer [$best getInst]
  set parent ""
  foreach pin [$leaf_buffer getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set parent [$pin getNet] }
  }
  set master [$leaf_buffer getMaster]
  set index [dict size $buffers]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  lassign [$leaf_buffer getLocation] lx ly
  $buffer setLocation $lx $ly
  $buffer setPlacementStatus PLACED
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $parent }
    if {[$pin isOutputSignal]} { $pin connect $net }
  }
  $it connect $net
  dict set buffers [$macro getName] $net
  puts [format "sram_clk_attach: %s on clkbuf_sram_%d beside %s, %.1f um away" \
    [$macro getName] $index [$leaf_buffer getName] \
    [expr {$bestd / double([$block getDbUnitsPerMicron])}]]
}
if {$missing > 0} {
  error "sram_clk_attach: $missing macro clock pins found no leaf net"
}
