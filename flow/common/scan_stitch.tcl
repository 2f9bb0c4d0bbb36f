# Scan chain stitching by location, after global placement

# SCAN_CHAINS lists one CLOCK:INDEX entry per chain, joining scan_in[INDEX]
# to scan_out[INDEX] through flops of that clock. A clock's flops are ordered
# in a serpentine over strips of the core and cut into equal chains.
set block [ord::get_db_block]
set strip [expr {int(5.4 * [$block getDbUnitsPerMicron])}]

proc pin_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] sees [llength $clocks] clocks at CLK"
  }
  return [get_name [lindex $clocks 0]]
}

# Drivers left with no load after a port moves to its chain
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains [pin_clock $inst] [list $row $key $inst]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Flops that match one SCAN_SEGMENTS pattern leave the serpentine and rejoin
# it as one run, ordered by y. A stage of flops stacked beside a macro's pins
# then has near neighbours on its chain, so no long scan net loads its
# outputs. The run goes where the wire out of its last flop is shortest,
# which counts eight times the wire that the run adds elsewhere.
proc join_segment {flops pattern} {
  set segment {}
  set rest {}
  foreach inst $flops {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend segment [list $y $x $inst]
    } else {
      lappend rest $inst
    }
  }
  if {![llength $segment]} {
    return $flops
  }
  set run {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $segment]] {
    lappend run [lindex $item 2]
  }

  set best_cost {}
  foreach order [list $run [lreverse $run]] {
    set first [lindex $order 0]
    set last [lindex $order end]
    for {set position 0} {$position <= [llength $rest]} {incr position} {
      set before [lindex $rest [expr {$position - 1}]]
      set after [lindex $rest $position]
      set cost 0
      if {$position > 0} {
        incr cost [distance $before $first]
      }
      if {$position < [llength $rest]} {
        incr cost [expr {8 * [distance $last $after]}]
      }
      if {$position > 0 && $position < [llength $rest]} {
        incr cost [expr {-[distance $before $after]}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $position $order]
      }
    }
  }
  lassign $best position order
  utl::info FLW 904 "Scan segment $pattern: [llength $order] flops."
  return [concat [lrange $rest 0 [expr {$position - 1}]] $order [lrange $rest $position end]]
}

# chains per clock
set chains [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chains $clock $index
}

dict for {clock indices} $chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {
    lappend flops [lindex $item 2]
  }
  if {[info exists ::env(SCAN_SEGMENTS)]} {
    foreach pattern $::env(SCAN_SEGMENTS) {
      set flops [join_segment $flops $pattern]
    }
  }
  set count [llength $indices]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  set first 0
  foreach index $indices {
    set chain [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan_in\[$index\] or scan_out\[$index\] port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN]]
    }

    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dangling $old
    utl::info FLW 902 "Scan chain $index on $clock: [llength $chain] flops."
  }
  dict unset domains $clock
}

dict for {clock items} $domains {
  error "[llength $items] scan flops on clock $clock have no chain"
}
