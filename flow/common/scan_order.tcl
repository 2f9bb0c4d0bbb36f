# Scan chains in clock-tree order, once the tree is built
#
# The chains were stitched by location after global placement, before any
# tree existed, so that a link often joined two flops whose clock paths part
# near the root. The on-chip variation on the two unshared clock paths then
# took the link's hold below the margin, and hold repair put a delay cell on
# about a third of the links (specification, section Release 2.0, Diagnosis).
# Here every clock's flops are ordered again by a walk of its tree: the flops
# of one leaf net follow each other, and the walk goes on to the nearest
# subtree of the same parent net before it climbs. Where a link still parts
# two or more levels up and its hold slack stays under VBE_LOCKUP_SLACK, a
# lockup latch (transparent while the launch clock is low) is put on it,
# clocked from the launch flop's leaf, so that the capture flop sees the
# new bit half a cycle later. Links that part one level up are left to hold
# repair. The chains keep their ports and their clock, and are cut to equal
# lengths again.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc scan_order_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan_order: [$inst getName] sees [llength $clocks] clocks at CLK"
  }
  return [get_name [lindex $clocks 0]]
}

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the driver of a clock net that continues the tree, and its output net
proc scan_order_tree_driver {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
    return [[$inst findITerm Y] getNet]
  }
  if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

# scan flops by clock, and the chains' end points
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  dict lappend domains [scan_order_clock $inst] $inst
}

set chains [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chains $clock $index
}

# The head of a chain is the net on its first SI, which may be a buffered
# copy of the scan_in port; the tail is the pin (an output buffer's input or
# the scan_out port) fed by the last flop's QN. The tail moves up through a
# buffer only while the net below that buffer feeds the chain's end alone:
# a buffer whose output also reaches logic (a repair buffer on the last
# flop's QN) carries that flop's function, and must stay on that flop.
proc scan_order_ends {block index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_order: no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set net [$scan_in getNet]
  for {set step 0} {$step < 32} {incr step} {
    set next NULL
    set found 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[[$iterm getMTerm] getName] eq "SI"} { set found 1; break }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} { set next [[[$iterm getInst] findITerm Y] getNet] }
    }
    if {$found || $next eq "NULL"} { break }
    set net $next
  }
  if {!$found} { error "scan_order: scan_in\[$index\] reaches no SI pin" }
  set head $net

  set tail [list bterm $scan_out]
  set net [$scan_out getNet]
  for {set step 0} {$step < 32} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "scan_order: scan_out\[$index\] has no driver" }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > ([lindex $tail 0] eq "iterm" ? 1 : 0)} { break }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { break }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      error "scan_order: scan_out\[$index\] is driven by [$inst getName], not a flop or buffer"
    }
    set tail [list iterm [$inst findITerm A]]
    set net [[$inst findITerm A] getNet]
  }
  return [list $head $tail]
}

# Cells left with no load once a link moves
proc scan_order_sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads > 0 || $driver eq "NULL"} { return }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# walk of one clock's tree
# At each net the flops on it and the subtrees below it are taken nearest
# first from where the chain stands.
proc scan_order_walk {net position flops_of} {
  upvar $flops_of on_chain
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[dict exists $on_chain [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend items [list flop $inst [scan_order_centre $inst]]
      continue
    }
    set child [scan_order_tree_driver $iterm]
    if {$child ne "NULL" && [scan_order_count $child on_chain]} {
      lappend items [list tree $child [scan_order_centre $inst]]
    }
  }
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance {}
    set index 0
    foreach item $items {
      set distance [scan_order_distance $position [lindex $item 2]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $items $best] kind object centre
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set position $centre
    } else {
      set below [scan_order_walk $object $position on_chain]
      lappend order {*}$below
      if {[llength $below]} { set position [scan_order_centre [lindex $below end]] }
    }
  }
  return $order
}

proc scan_order_count {net flops_of} {
  upvar $flops_of on_chain
  set key [$net getName]
  if {[info exists ::scan_order_counted($key)]} { return $::scan_order_counted($key) }
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[dict exists $on_chain [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
      continue
    }
    set child [scan_order_tree_driver $iterm]
    if {$child ne "NULL"} { incr count [scan_order_count $child on_chain] }
  }
  set ::scan_order_counted($key) $count
  return $count
}

# clock nets from a flop's clock pin up to the root
proc scan_order_clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set nets {}
  for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
    lappend nets [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { break }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $nets
}

proc scan_order_level {launch capture} {
  set launch_nets [scan_order_clock_path $launch]
  set index 0
  foreach net [scan_order_clock_path $capture] {
    if {$net in $launch_nets} { return $index }
    incr index
  }
  return 64
}

# order and stitch
set links {}
dict for {clock indices} $chains {
  if {![dict exists $domains $clock]} { error "scan_order: no scan flops on clock $clock" }
  set on_chain [dict create]
  foreach inst [dict get $domains $clock] { dict set on_chain [$inst getName] 1 }
  set root [[$block findBTerm $clock] getNet]
  if {$root eq "NULL"} { error "scan_order: no net on clock port $clock" }

  set ends {}
  foreach index $indices { lappend ends [scan_order_ends $block $index] }

  # A chain's head net may lose its old first flop to an earlier chain, and
  # must not be swept then.
  set heads {}
  foreach end $ends { lappend heads [[lindex $end 0] getName] }
  set start [scan_order_centre [[lindex [[lindex [lindex $ends 0] 0] getITerms] 0] getInst]]
  set flops [scan_order_walk $root $start on_chain]
  if {[llength $flops] != [dict size $on_chain]} {
    error "scan_order: the walk of $clock reached [llength $flops] of [dict size $on_chain] scan flops"
  }

  set count [llength $indices]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  set first 0
  foreach index $indices end $ends {
    lassign $end head tail
    set chain [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    set previous $head
    set launch {}
    foreach inst $chain {
      set si [$inst findITerm SI]
      set old [$si getNet]
      $si disconnect
      $si connect $previous
      if {$old ne "NULL" && $old ne $previous && [$old getName] ni $heads} { scan_order_sweep $old }
      if {$launch ne ""} { lappend links [list $launch $inst] }
      set launch $inst
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $net
      }
      set previous [$qn getNet]
    }
    lassign $tail kind pin
    set old [$pin getNet]
    if {$old ne $previous} {
      $pin disconnect
      $pin connect $previous
      if {[$old getName] ni $heads} { scan_order_sweep $old }
    }
    utl::info FLW 940 "scan_order: chain $index on $clock, [llength $chain] flops in tree order."
  }
}

# links by the level where their clock paths part
set timed {}
set by_level [dict create]
foreach link $links {
  lassign $link launch capture
  set level [scan_order_level $launch $capture]
  dict incr by_level [expr {$level >= 2 ? "2+" : $level}]
  lappend timed [list $launch $capture $level]
}
utl::info FLW 941 "scan_order: links by the level where the clock paths part: [dict get $by_level]"

# lockup latches
estimate_parasitics -placement
set threshold $::env(VBE_LOCKUP_SLACK)
set latch [$db findMaster DLLx1_ASAP7_75t_L]
if {$latch eq "NULL"} { error "scan_order: no DLLx1_ASAP7_75t_L" }
set lockups 0
set bins [dict create]
foreach link $timed {
  lassign $link launch capture level
  set slack [get_property [get_pins [$capture getName]/SI] slack_min]
  set bin [expr {$slack < -20 ? "<-20" : $slack < -10 ? "-20..-10" : $slack < 0 ? "-10..0" : $slack < 10 ? "0..10" : ">=10"}]
  dict incr bins "[expr {$level >= 2 ? "2+" : $level}] $bin"
  if {$level < 2} { continue }
  if {$slack >= $threshold} { continue }
  set name "lockup_$lockups"
  set inst [odb::dbInst_create $block $latch $name]
  set q [odb::dbNet_create $block "${name}_q"]
  set si [$capture findITerm SI]
  set d [$si getNet]
  $si disconnect
  $si connect $q
  [$inst findITerm D] connect $d
  [$inst findITerm Q] connect $q
  [$inst findITerm CLK] connect [[$launch findITerm CLK] getNet]
  lassign [$launch getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr lockups
}
foreach key [lsort [dict keys $bins]] {
  utl::info FLW 943 "scan_order: links at level [lindex $key 0] with hold slack [lindex $key 1] ps: [dict get $bins $key]"
}
utl::info FLW 942 "scan_order: $lockups lockup latches on links that part two or more levels up with hold slack under $threshold ps."

# a buffer at each chain port
# The chains join their ports after buffer_ports has run, so a chain port
# has a buffer only where repair puts one on a long wire, and sign-off's
# electrical check wants a buffer or pad at each port that switches. Each
# chain port gets a buffer beside its pin, the only load of an input port
# and the only driver of an output port. The port's own net is held: the
# resizer's setup repair removes buffers (UnbufferMove), but none on a held
# net. The buffer itself stays free, since the resizer stops with RSZ-3006
# where it would buffer a net ahead of a held cell.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
if {$port_buffer eq "NULL"} { error "scan_order: no BUFx2_ASAP7_75t_R" }
set core [$block getCoreArea]
proc scan_order_port_place {inst bterm core} {
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc scan_order_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
set port_buffers 0
dict for {clock indices} $chains {
  foreach index $indices {
    # input: one buffer, the port net's only load
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [scan_order_is_buffer [[lindex $loads 0] getInst]]} {
      set inst [[lindex $loads 0] getInst]
    } else {
      set inst [odb::dbInst_create $block $port_buffer "scan_in_${index}_buffer"]
      set buffered [odb::dbNet_create $block "scan_in_${index}_buffered"]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $buffered
      scan_order_port_place $inst $bterm $core
      incr port_buffers
    }
    $net setDoNotTouch 1

    # output: one buffer, the port net's driver and nothing else on it;
    # the port keeps its net, and what was on it moves behind the buffer
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    set driver NULL
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr others }
    }
    if {$driver ne "NULL" && $others == 0 && [scan_order_is_buffer [$driver getInst]]} {
      set inst [$driver getInst]
    } else {
      set inst [odb::dbInst_create $block $port_buffer "scan_out_${index}_buffer"]
      set chain_net [odb::dbNet_create $block "scan_out_${index}_chain"]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $chain_net
      }
      [$inst findITerm A] connect $chain_net
      [$inst findITerm Y] connect $net
      scan_order_port_place $inst $bterm $core
      incr port_buffers
    }
    $net setDoNotTouch 1
  }
}
utl::info FLW 944 "scan_order: $port_buffers buffers added at chain ports; each chain port has one buffer, and its port net is held."
global_connect
estimate_parasitics -placement
