# ECO on a routed block (vbe_part or vbe_top)
#
# Repairs what the routed database still misses, with the final report's
# extracted parasitics at the slow, typical and fast corners: data slew and
# capacitance, setup and hold, register clock pins over the slew limit, SRAM
# clock buffers in the outer rows of the channels, and constants left on
# inverters. Every edit is chosen on the extracted parasitics. Unchanged
# cells stay where they are, and only the nets of new, resized or moved
# cells lose their wires and are routed again, in a session of its own
# (eco_route.tcl) from the database that this one writes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBE_ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(VBE_ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells the repairs may use: the flow's list, as each flow stage sets it
# (the ECO of run T8 cloned a NOR2xp67 without it). The delay cells (HB*)
# serve hold repair alone: given to the slew repair, which times the nets
# it creates without parasitics, they made two long-wire repeaters of
# HB1xp67 in run T8, 30 fF on a 23 fF limit and 0.52 ns of slew at the
# next repeater.
set_dont_use $::env(DONT_USE_CELLS)
set delay_cells [get_lib_cells */HB*]

# parasitics
# ASAP7 has one extraction corner, so every timing corner reads the same
# SPEF. With one read_spef for all, the fast corner's hold was 6 ps off.
# A net that an edit changes loses its parasitics (EST-0027), and an
# estimate from placement cannot be mixed with them (EST-0104), so clock
# nets are chosen on the extracted values before any edit.
set scenes [sta::scenes]
if {[llength $scenes] != 3} { error "eco: corners $scenes, want slow, typical and fast" }
foreach scene $scenes {
  read_spef -corner $scene $::env(VBE_ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Pin shapes of a master, to tell a swap in place that keeps a cell's wires
# (the same footprint and pin shapes, as between threshold-voltage
# flavours) from one that does not.
proc eco_pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# setup repair
set setup_margin [expr {[info exists ::env(VBE_ECO_SETUP_MARGIN)] ? $::env(VBE_ECO_SETUP_MARGIN) : 0}]
# VBE_ECO_SETUP_REPAIR: how setup is repaired.
#   resizer (default): data slew and capacitance by repair_design, then
#     repair_timing -setup, which resizes, swaps pins, buffers and clones.
#   vt_swap: threshold-voltage swaps alone (eco_vt_swap below), timed on
#     the extracted parasitics themselves. The resizer times every net that
#     it changes without parasitics, and on the top its estimate was about
#     9 ps better than the routed result (run T10). On a database that an
#     ECO round has routed again it also stopped, in rebuffering and with
#     buffering off alike, on nets whose global routes no longer reach all
#     their pins (RSZ-0074, run T11). A swap to the same cell in another
#     threshold-voltage flavour keeps the cell's footprint and pin shapes, so
#     no wire needs to change and the extraction stays exact: the slack read
#     after the swaps is the slack that the final report extracts again.
#     The swaps are made before the incremental global route starts: inside
#     it, the global router takes the wires off every net of a swapped cell
#     (run T12 left 151 nets without wires that way), and they would have
#     to be routed again.
set setup_repair [expr {[info exists ::env(VBE_ECO_SETUP_REPAIR)] ? $::env(VBE_ECO_SETUP_REPAIR) : "resizer"}]

# the worst slack over all corners and path groups, in ps
# Without -sort_by_slack the paths come group by group, and the first one
# is not the worst (runs T12 and T13 read 64.3 ps where the core_clk
# group had 5.7).
proc eco_worst_slack {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} { error "eco: no $side path" }
  return [expr {[sta::time_ui_sta [get_property [lindex $ends 0] slack]] * 1e12}]
}

# Cells of the paths whose slack is below limit_ps, as a dict of instance
# name to odb instance; side is max or min.
proc eco_path_cells {side limit_ps} {
  set cells [dict create]
  set ends [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 \
              -slack_max [sta::time_sta_ui [expr {$limit_ps * 1e-12}]]]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} { continue }
      set inst [sta::sta_to_db_inst $cell]
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}

proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc eco_read_spef {} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(VBE_ECO_SPEF)
  }
}

# Threshold-voltage swaps for setup: every combinational cell in RVT or LVT
# on a path with less than margin_ps of setup slack at any corner becomes
# its SLVT twin, where that twin has the same footprint and pin shapes and
# is not on the flow's dont-use list. Registers, clock-tree cells and
# macros stay as they are. After each pass the extraction is read again,
# so that every net of a swapped cell carries it whatever the swap did to
# its parasitics (on T10 they were kept), and the next pass takes the paths
# still below the margin. A swapped cell that then lies on a
# path with less hold slack than hold_margin_ps, and less than before the
# swaps, goes back to its first flavour.
proc eco_vt_swap {margin_ps hold_margin_ps passes} {
  set db [ord::get_db]
  set hold_before [eco_worst_slack min]
  set swapped [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count 0
    dict for {name inst} [eco_path_cells max $margin_ps] {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} { continue }
      set net_types {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend net_types [[$iterm getNet] getSigType] }
      }
      if {"CLOCK" in $net_types} { continue }
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} { continue }
      set twin_name ${base}_ASAP7_75t_SL
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL" || [eco_dont_use $twin_name] ||
          [eco_pin_shapes $twin] ne [eco_pin_shapes $master]} { continue }
      dict set swapped $name [$master getName]
      $inst swapMaster $twin
      incr count
    }
    eco_read_spef
    set worst [eco_worst_slack max]
    utl::info FLW 937 [format "eco: VT swap pass %d, %d cells to SLVT, setup WNS %.1f ps" $pass $count $worst]
    if {$count == 0 || $worst >= $margin_ps} { break }
  }
  set hold_after [eco_worst_slack min]
  set reverted 0
  if {$hold_after < $hold_margin_ps && $hold_after < $hold_before} {
    dict for {name inst} [eco_path_cells min [expr {min($hold_margin_ps, $hold_before)}]] {
      if {![dict exists $swapped $name]} { continue }
      $inst swapMaster [$db findMaster [dict get $swapped $name]]
      dict unset swapped $name
      incr reverted
    }
    eco_read_spef
  }
  utl::info FLW 938 [format "eco: %d cells swapped to SLVT (%d reverted for hold); setup WNS %.1f ps, hold WNS %.1f ps before, %.1f ps after" \
    [dict size $swapped] $reverted [eco_worst_slack max] $hold_before [eco_worst_slack min]]
  dict for {name flavour} $swapped {
    puts "eco: $name $flavour -> [[[[ord::get_db_block] findInst $name] getMaster] getName]"
  }
}

if {$setup_repair eq "vt_swap"} {
  eco_vt_swap $setup_margin $::env(VBE_ECO_HOLD_MARGIN) 4
} elseif {$setup_repair ne "resizer"} {
  error "eco: VBE_ECO_SETUP_REPAIR is $setup_repair, want resizer or vt_swap"
}

# state before the edit
proc eco_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set before_nets [$net getName] [eco_net_pins $net]
}

remove_fillers
# the flow's routing layers and adjustments, which the database does not keep
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
set wired_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set wired_before [$net getName] 1 }
}
global_route -start_incremental

# edits

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "eco: no shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [list $x $y]
}

# clock pins over the slew limit
# Sign-off allows 60 ps at the typical corner on every register clock pin.
# A clock net with a register clock pin over VBE_ECO_CLOCK_SLEW at the slow
# corner, which is slower than typical, gets a buffer of the tree's kind at its loads'
# centroid that takes all its loads but the tree builder's dummy loads. In
# run P8 one gated fetch clock's last BUFx12 drove nine registers 40 um
# away, 69.5 ps at typical. The nets are chosen on the extracted parasitics,
# before any cell moves.
set slow_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} { continue }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend loads [list $pin $iterm]
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} { continue }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  if {$driver eq "" || [llength $loads] < 2 || $worst <= $::env(VBE_ECO_CLOCK_SLEW)} { continue }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_xy [lindex $load 1]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  lappend slow_clock_nets [list [$net getName] [lmap load $loads {lindex $load 0}] $x $y $worst]
}

# the clock buffers chosen above
proc eco_clock_buffers {slow_clock_nets block} {
  set clock_buffers 0
  foreach entry $slow_clock_nets {
    lassign $entry name load_pins x y worst
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $load_pins \
      -location [list $x $y] -buffer_name eco_clkbuf_ -net_name eco_clknet_
    puts [format "eco: clock net %s, %d loads, %.1f ps at the slow corner, buffered at (%.1f, %.1f)" \
      $name [llength $load_pins] $worst $x $y]
    incr clock_buffers
  }
  utl::info FLW 934 "eco: $clock_buffers clock nets buffered for slew"
  foreach inst [$block getInsts] {
    if {[string match eco_clkbuf_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
      }
    }
  }
}

# data slew, capacitance, setup and hold
# Data slew and capacitance with a margin: sign-off's extraction read one
# buffer's 86 loads 0.331 ns against 0.32 (run P8). Then setup, with
# VBE_ECO_SETUP_MARGIN ps of margin (0 if unset) against the changes that
# routing the edited nets again brings, and hold at every corner with a
# margin of its own, since flat timing reads hold inside the partition a few
# ps worse than the partition alone.
# By default the repairs run before any clock edit, while every clock
# arrival rests on extracted parasitics (the partition: one gated branch of
# nine registers). With VBE_ECO_CLOCK_FIRST = 1 the clock buffers go in
# first, so that the repairs see their registers' later clock, on nets whose
# wires are not yet extracted: at the top, the buffered leaf's registers
# feed a staging SRAM and are fed by the gatherer's logic, whose setup and
# hold the buffer moves.
set clock_first [expr {[info exists ::env(VBE_ECO_CLOCK_FIRST)] && $::env(VBE_ECO_CLOCK_FIRST)}]
if {$clock_first} { eco_clock_buffers $slow_clock_nets $block }
if {$setup_repair eq "resizer"} {
  set_dont_use $delay_cells
  repair_design -slew_margin $::env(VBE_ECO_SLEW_MARGIN) -cap_margin $::env(VBE_ECO_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}
unset_dont_use $delay_cells
# After swaps alone, hold is repaired only where it is below its margin, so
# that a round with nothing to repair there changes no net.
if {$setup_repair eq "resizer" || [eco_worst_slack min] < $::env(VBE_ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(VBE_ECO_HOLD_MARGIN) -verbose
}
if {!$clock_first} { eco_clock_buffers $slow_clock_nets $block }
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SRAM clock buffers off the outer rows
# sram_clk_attach.tcl puts each SRAM's clock buffer beside the macro's clock
# pin. The north SRAMs have theirs at the die's edge, so their buffers sat
# in the last rows of the channels between the macros, pairs of them side by
# side, and the static drop there was the partition's worst, 0.851% at
# clkbuf_sram_11 (run P8; 0.373% in run P6 with the buffers in the core).
# A buffer within VBE_ECO_EDGE_KEEPOUT um of the core's north or south edge
# (0: none moves) moves that far inside it, in its own column, and each further buffer at
# the same spot two rows further, so that no two share a rail segment.
set core [$block getCoreArea]
set keepout [expr {round($::env(VBE_ECO_EDGE_KEEPOUT) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  set y [$box yMin]
  if {[$box yMax] > [$core yMax] - $keepout} {
    set target [expr {[$core yMax] - $keepout}]
    set step [expr {-2 * $row_height}]
  } elseif {$y < [$core yMin] + $keepout} {
    set target [expr {[$core yMin] + $keepout}]
    set step [expr {2 * $row_height}]
  } else {
    continue
  }
  set x [$box xMin]
  while {[lsearch -exact $taken [list [expr {$x / ($dbu * 5)}] $target]] >= 0} {
    set target [expr {$target + $step}]
  }
  lappend taken [list [expr {$x / ($dbu * 5)}] $target]
  $inst setLocation $x $target
  $inst setPlacementStatus PLACED
  puts [format "eco: %s moved from y %.2f to %.2f um" [$inst getName] \
    [expr {$y / double($dbu)}] [expr {$target / double($dbu)}]]
  incr moved_buffers
}
utl::info FLW 933 "eco: $moved_buffers SRAM clock buffers moved off the outer rows"

# constants left on inverters and buffers
source $::env(COMMON_FLOW_DIR)/tie_drivers.tcl
# Timing after the clock edits rests on nets without parasitics (EST-0027):
# the final report's extraction and sign-off judge it.

# Unchanged cells are locked, so that legalizing moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# nets to route again
set db [ord::get_db]
set touched [dict create]
set changed_insts {}
set swapped_in_place 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master_name
    if {$location eq [$inst getLocation] && $master_name eq [[$inst getMaster] getName]} {
      continue
    }
    if {$location eq [$inst getLocation] &&
        [eco_pin_shapes [$db findMaster $master_name]] eq [eco_pin_shapes [$inst getMaster]]} {
      incr swapped_in_place
      continue
    }
  }
  lappend changed_insts $name
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set touched [$net getName] $net
  }
}
# A net whose pins changed without a change of cell, as a swap of a cell's
# equal inputs makes, is routed again too.
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
  if {![dict exists $before_nets [$net getName]] ||
      [dict get $before_nets [$net getName]] ne [eco_net_pins $net]} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 930 "eco: [dict size $touched] nets of new, moved or resized cells to route again; $swapped_in_place cells swapped in place for a master of the same pin shapes"

global_route -end_incremental

# The incremental global route takes the wires off the nets of cells that
# the repairs resized, footprint-equal swaps included; those nets are routed
# again too.
set unwired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wired_before $name] && [$net getWire] eq "NULL" && ![dict exists $touched $name]} {
    dict set touched $name $net
    incr unwired
  }
}
utl::info FLW 940 "eco: $unwired more nets lost their wires in the incremental global route and are routed again"
if {[dict size $touched] == 0} {
  utl::info FLW 931 "eco: no net to route again"
}

# The edited database, with its global routes, and what changed, for the
# route step (eco_route.tcl).
set channel [open $::env(RESULTS_DIR)/6_0_eco_changes.txt w]
foreach name [dict keys $touched] { puts $channel "net $name" }
foreach name $changed_insts { puts $channel "inst $name" }
close $channel
write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
