# Tap stages: each cluster moves along its spine to the one target arrival

source /opt/signoff/sdc.tcl
global vbe_clock_taps vbe_clock_spines vbe_clock_target

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# A partition's registers are clocked at the mean insertion that the
# partition flow writes beside each timing view. The view's own clock tree
# path spans the SRAM clocks too, which run ahead of the registers by design.
proc view_insertion {lib} {
  set path [file rootname $lib].insertion
  if {![file readable $path]} { error "clock_balance: no register insertion $path beside $lib" }
  set file [open $path]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value]} { error "clock_balance: $path holds no number" }
  return $value
}

set corners {slow fast}
set insertion [dict create slow [view_insertion $::env(VBE_PART_LIB_SLOW)] \
  fast [view_insertion $::env(VBE_PART_LIB_FAST)]]

# rising clock arrival at a pin, midway between early and late (ps)
proc arrival {pin corner {clock core_clk}} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock $corner]} { error "clock_balance: no $clock arrival at $pin" }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# register clock pins below a net, through the tree's buffers and gates
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "clock_balance: no shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# long leaves
# The tree builder moves a branch point that lands on a macro to the
# macro's edge, so some leaf buffers sit 40 um from their registers, and
# some gate outputs drive a subtree's first buffer 30 um away. A clock net
# with a load over VBE_CLOCK_LEAF_SLEW at the slow corner gets a BUFx12 that
# takes all its loads: beside the driver when that is a clock gate, midway
# to a single load, else at the loads' centroid.
set leaf_cell $::env(CTS_BUF_LIST)
set our_nets {}
foreach spine $vbe_clock_spines { lappend our_nets {*}[lindex $spine 1] }
estimate_parasitics -placement
sta::worst_slack_cmd max
set long_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $our_nets} { continue }
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend loads [list $pin $iterm]
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  if {$driver eq "" || ![llength $loads] || $worst <= $::env(VBE_CLOCK_LEAF_SLEW)} { continue }
  set driver_master [[$driver getInst] getMaster]
  if {[$driver_master isBlock] || [regexp {^clock_(trunk|fabric)_} [[$driver getInst] getName]]} { continue }
  lappend long_leaves [list [$net getName] $driver $loads $worst]
}
set index 0
foreach leaf $long_leaves {
  lassign $leaf name driver loads worst
  if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lassign [pin_xy $driver] x y
    set where driver
  } elseif {[llength $loads] == 1} {
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy [lindex $loads 0 1]] x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set where midpoint
  } else {
    set points [lmap load $loads {pin_xy [lindex $load 1]}]
    set x [mean [lmap point $points {lindex $point 0}]]
    set y [mean [lmap point $points {lindex $point 1}]]
    set where centroid
  }
  set load_pins {}
  foreach load $loads { lappend load_pins [get_pins [lindex $load 0]] }
  insert_buffer -buffer_cell $leaf_cell -load_pins $load_pins -location [list $x $y] \
    -buffer_name clock_leaf_ -net_name clock_leaf_net_
  puts [format "clock_balance: %s (%d loads, %.1f ps) buffered at its %s" $name [llength $loads] $worst $where]
  incr index
}
utl::info FLW 934 "Clock balance: $index long clock leaves buffered."
if {$index} { detailed_placement }

# tap loads
# A register tap is measured at its registers, an SRAM tap at the SRAM
# clock pin itself.
set tap_registers {}
foreach tap $vbe_clock_taps {
  lassign $tap label name spine count kind
  if {$kind eq "sram"} {
    set load [lindex [[$block findNet ${name}_net] getITerms] 0]
    foreach iterm [[$block findNet ${name}_net] getITerms] {
      if {[$iterm isInputSignal]} { set load $iterm }
    }
    dict set tap_registers $name [list "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    continue
  }
  set registers [registers_below [$block findNet ${name}_net]]
  if {![llength $registers]} { error "clock_balance: no register below $name" }
  dict set tap_registers $name $registers
}

proc stage_of {tap} {
  set input [[[ord::get_db_block] findInst $tap] findITerm A]
  return [[$input getNet] getName]
}

# rounds
# Each round measures the middle of every cluster's register arrivals
# (halfway between the earliest and the latest) and the arrival at each
# spine stage, and moves a tap to the stage that brings that middle nearest
# its target at both corners. On the mean instead, the first stream input
# register of the widest u_rx cluster (32 ps) came 51 ps before the mean of
# all registers, over the port window. The wire from the stage to the tap
# changes with the stage, so we measure again until no tap moves.
# Register taps aim at the partitions' registers, SRAM taps
# VBE_SRAM_CLOCK_EARLY and the early groups VBE_CLOCK_EARLY (slow, fast)
# ahead of them. hclk has no partition to follow, so its taps aim at its
# latest cluster as it would arrive from the first stage of its spine.
proc tap_clock {kind} {
  return [expr {$kind eq "fabric" ? "hclk" : "core_clk"}]
}
set lead [dict create]
foreach corner $corners index {0 1} {
  dict set lead sram $corner [lindex $::env(VBE_SRAM_CLOCK_EARLY) $index]
  dict set lead early $corner [lindex $::env(VBE_CLOCK_EARLY) $index]
}
set measured [dict create]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target {}
  foreach corner $corners {
    set pins [lmap entry $::vbe_partition_clk {
      expr {"[[[lindex $entry 0] getInst] getName]/core_clk"}
    }]
    set registers [expr {[mean [lmap pin $pins {arrival $pin $corner}]] + [dict get $insertion $corner]}]
    dict set target register $corner $registers
    dict set target early $corner [expr {$registers - [dict get $lead early $corner]}]
    dict set target sram $corner [expr {$registers - [dict get $lead sram $corner]}]
  }
  set stage_arrival {}
  foreach spine $vbe_clock_spines {
    lassign $spine spine_name stage_nets clock
    foreach net $stage_nets {
      set driver [string range $net 0 end-4]
      foreach corner $corners {
        dict set stage_arrival $net $corner [arrival $driver/Y $corner $clock]
      }
    }
  }

  # offsets from each tap's stage to its registers
  set offset {}
  set now {}
  set spread {}
  foreach tap $vbe_clock_taps {
    lassign $tap label name spine count kind
    set current [stage_of $name]
    foreach corner $corners {
      set times [lmap pin [dict get $tap_registers $name] {arrival $pin $corner [tap_clock $kind]}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      dict set now $name $corner [expr {($earliest + $latest) / 2.0}]
      dict set spread $name $corner [expr {$latest - $earliest}]
      dict set offset $name $corner [expr {[dict get $now $name $corner] - [dict get $stage_arrival $current $corner]}]
    }
  }
  foreach corner $corners {
    set latest {}
    foreach tap $vbe_clock_taps {
      lassign $tap label name spine count kind
      if {$kind ne "fabric"} { continue }
      set first [lindex $vbe_clock_spines $spine 1 0]
      lappend latest [expr {[dict get $stage_arrival $first $corner] + [dict get $offset $name $corner]}]
    }
    if {[llength $latest]} { dict set target fabric $corner [tcl::mathfunc::max {*}$latest] }
  }

  set moved 0
  set report {}
  foreach tap $vbe_clock_taps {
    lassign $tap label name spine count kind
    set stage_nets [lindex $vbe_clock_spines $spine 1]
    set current [stage_of $name]
    set best ""
    set best_error 0.0
    foreach net $stage_nets {
      set error 0.0
      foreach corner $corners {
        set miss [expr {[dict get $stage_arrival $net $corner] + [dict get $offset $name $corner] - [dict get $target $kind $corner]}]
        set error [expr {$error + $miss * $miss}]
      }
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
      if {$net eq $current} { set current_error $error }
    }
    # Moving a tap changes the load on its spine, so a tap moves on later
    # rounds only for a clear gain, and a larger one each round, else
    # neighbours can trade places forever.
    set gain [expr {sqrt($current_error / 2) - sqrt($best_error / 2)}]
    if {$round > 0 && $gain < $round * $::env(VBE_CLOCK_HYSTERESIS)} { set best $current }
    # The error at the current stage is measured, not predicted. A tap goes
    # back to a stage it has sat on only if that stage measured better than
    # the current one: the prediction moves the wire from stage to tap with
    # the stage, and the load that the tap adds to its stage, neither of
    # which it sees. Run T5 stopped on an SRAM tap that the prediction sent
    # between stages 5 and 7 (-45.8 and +50.6 ps) past stage 6 (-23.2 ps).
    dict set measured $name $current $current_error
    if {$best ne $current && [dict exists $measured $name $best] &&
        [dict get $measured $name $best] >= $current_error} {
      set best $current
    }
    lappend report [format "  %-34s %5d  stage %2d  slow %6.1f (%+5.1f, spread %4.1f)  fast %6.1f (%+5.1f, spread %4.1f)" \
      $label [llength [dict get $tap_registers $name]] [expr {[lsearch $stage_nets $current] + 1}] \
      [dict get $now $name slow] [expr {[dict get $now $name slow] - [dict get $target $kind slow]}] [dict get $spread $name slow] \
      [dict get $now $name fast] [expr {[dict get $now $name fast] - [dict get $target $kind fast]}] [dict get $spread $name fast]]
    if {$best ne $current} {
      set input [[$block findInst $name] findITerm A]
      $input disconnect
      $input connect [$block findNet $best]
      incr moved
    }
  }
  foreach spine $vbe_clock_spines {
    lassign $spine spine_name stage_nets clock
    puts "  $spine_name slow: [lmap net $stage_nets {format %.0f [dict get $stage_arrival $net slow]}]"
  }
  puts [format "clock_balance round %d: target slow %.1f ps, fast %.1f ps, hclk slow %.1f ps, fast %.1f ps, %d taps moved" \
    $round [dict get $target register slow] [dict get $target register fast] \
    [dict get $target fabric slow] [dict get $target fabric fast] $moved]
  puts [join $report "\n"]
  if {!$moved} { break }
}

# pads
# A spine stage's delay follows the wires to the taps that hang on it, so
# neighbouring stages can lie 50 to 70 ps apart, and a tap whose registers
# fall between two stages stays early on the earlier one (run T6: u_tx's
# third gate group -49.5 ps on stage 11, +62.0 ps on stage 13). A tap that
# is early by more than VBE_CLOCK_PAD ps at the slow corner, and early at
# the fast one too, gets one buffer of the spine's kind ahead of it, and the
# taps are measured again, up to four times.
set pad_min [expr {[info exists ::env(VBE_CLOCK_PAD)] ? $::env(VBE_CLOCK_PAD) : 12.0}]
set pads 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set padded 0
  foreach tap $vbe_clock_taps {
    lassign $tap label name spine count kind
    set miss {}
    foreach corner $corners {
      set times [lmap pin [dict get $tap_registers $name] {arrival $pin $corner [tap_clock $kind]}]
      set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
      dict set miss $corner [expr {$middle - [dict get $target $kind $corner]}]
    }
    if {[dict get $miss slow] >= -$pad_min || [dict get $miss fast] >= 0} { continue }
    lassign [pin_xy [[$block findInst $name] findITerm A]] x y
    insert_buffer -buffer_cell $::env(VBE_SPINE_BUFFER) -load_pins [get_pins $name/A] \
      -location [list $x $y] -buffer_name clock_pad_ -net_name clock_pad_net_
    puts [format "clock_balance pass %d: %s padded, slow %+.1f ps, fast %+.1f ps" \
      $pass $label [dict get $miss slow] [dict get $miss fast]]
    incr padded
  }
  if {!$padded} { break }
  incr pads $padded
  foreach net [$block getNets] {
    if {[string match clock_pad_net_* [$net getName]]} { $net setSigType CLOCK }
  }
  detailed_placement
}
utl::info FLW 935 "Clock balance: $pads pad buffers ahead of early taps."

set vbe_clock_target $target

# spine tails
# Stages below the deepest tap of a spine drive nothing and go.
set removed 0
foreach spine $vbe_clock_spines {
  lassign $spine spine_name stage_nets
  foreach net [lreverse $stage_nets] {
    set loads [llength [[$block findNet $net] getITerms]]
    if {$loads > 1} { break }
    set driver [$block findInst [string range $net 0 end-4]]
    odb::dbNet_destroy [$block findNet $net]
    odb::dbInst_destroy $driver
    incr removed
  }
}
utl::info FLW 933 "Clock balance: $removed unused spine stages removed."

# A tap that sits at either end of its spine and still misses the target by
# more than VBE_CLOCK_BALANCE needs a longer spine.
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach tap $vbe_clock_taps {
  lassign $tap label name spine count kind
  set registers [mean [lmap pin [dict get $tap_registers $name] {arrival $pin slow [tap_clock $kind]}]]
  set miss [expr {$registers - [dict get $target $kind slow]}]
  if {abs($miss) > $::env(VBE_CLOCK_BALANCE)} {
    error [format "clock_balance: %s's registers %.1f ps from the target, over %s ps" $label $miss $::env(VBE_CLOCK_BALANCE)]
  }
}
