# After the tree: tap stages, constraints again, chains in tree order, repair

source $::env(VBE_TOP_FLOW)/clock_balance.tcl
source $::env(COMMON_FLOW_DIR)/clock_leaves.tcl
source $::env(COMMON_FLOW_DIR)/register_mean.tcl

# The SRAM clocks hang on taps of their own (clock_trunk.tcl), so the
# shared step that attaches them to the nearest leaf is left out here, with
# the port register step that depends on it.
if {[info exists ::env(VBE_PORT_CLOCK_WINDOW)]} {
  error "vbe_top post_cts: VBE_PORT_CLOCK_WINDOW needs the shared SRAM attach step, which the top does not run"
}

# Port budgets follow the mean register clock arrival, which exists only now,
# so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(VBE_SDC_FILE)
estimate_parasitics -placement

source $::env(COMMON_FLOW_DIR)/scan_order.tcl

# SRAM clock lead
report_wns
set register_mean [vbe_register_mean]
foreach entry $::vbe_sram_clk {
  set name "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts [format "post_cts: macro clock %s at %.1f ps, %.1f ps ahead of the register mean %.1f ps" \
    $name $arrival [expr {$register_mean - $arrival}] $register_mean]
}

# repair
# Hold repair may add more buffers than the tool's default limit of 20% of
# the instances, which stopped the run with RSZ-0060 when the top's own
# tree still spread along the strip.
set before {}
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
# Hold is repaired 10 ps beyond the constraints here and after global route,
# against 5 ps before the tree: extraction took up to 24 ps of hold from the
# placed estimate in run T3.
set ::env(HOLD_SLACK_MARGIN) 10
repair_timing_helper -max_buffer_percent 50

# hold buffers by the endpoint they lead to
# Each new hold buffer is followed through other new buffers to the pins
# it feeds, and counted once, under the first kind that it reaches: an
# SRAM input, a scan input (the chains' links), a link-stage flop, or
# other. The tool's own count (RSZ-0032) covers its last pass only.
proc repair_kind {inst before depth} {
  set kinds {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      set next [$load getInst]
      if {![dict exists $before [$next getName]] && $depth < 64} {
        lappend kinds [repair_kind $next $before [expr {$depth + 1}]]
      } elseif {[[$next getMaster] isBlock] && [string match fake* [[$next getMaster] getName]]} {
        lappend kinds sram
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend kinds scan
      } elseif {[regexp {^u_link[03][./]} [$next getName]]} {
        lappend kinds link
      } else {
        lappend kinds other
      }
    }
  }
  foreach kind {sram scan link other} {
    if {$kind in $kinds} { return $kind }
  }
  return other
}
set counts [dict create sram 0 scan 0 link 0 other 0]
set added 0
set other_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  if {![string match hold* [$inst getName]]} {
    incr other_cells
    continue
  }
  dict incr counts [repair_kind $inst $before 0]
  incr added
}
utl::info FLW 935 [format "post_cts: %d hold buffers: %d to SRAM inputs, %d to scan inputs, %d to link-stage flops, %d other; %d other new cells" \
  $added [dict get $counts sram] [dict get $counts scan] [dict get $counts link] [dict get $counts other] $other_cells]

detailed_placement
global_connect
