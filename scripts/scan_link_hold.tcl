# Hold on the scan links of a clock-tree database, before hold repair
#
# Reads the tree database DIAG_ODB with its flow constraints DIAG_SDC and the
# Liberty views DIAG_LIBERTY (one corner), takes the delay cells and buffers
# off every scan link that DIAG_LINKS lists (the .links file that
# cell_classes.tcl writes), and times each link from flop to flop with
# placement parasitics, as hold repair saw it. For every link it writes the
# launch and capture clock arrival, the level of the clock tree where the
# two clock paths part, and the hold slack; it sums them by that level, and
# prints DIAG_PATHS full paths with the clock paths expanded, chosen over
# the levels, into DIAG_REPORT.paths.
#
# Level 0: both flops on one leaf net; 1: different leaves on one parent
# net; 2 and up: further up the tree; "level" means a link between a
# partition and the top.

foreach lib $::env(DIAG_LIBERTY) { read_liberty $lib }
read_db $::env(DIAG_ODB)
set ::clock_tree_built 1
read_sdc $::env(DIAG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(DIAG_REPORT)
set margin $::env(DIAG_MARGIN)

# links
set links {}
set remove {}
set channel [open $::env(DIAG_LINKS) r]
while {[gets $channel line] >= 0} {
  lassign $line capture launch count cells
  lappend links [list $capture $launch]
  foreach cell $cells {
    lassign [split $cell :] name master
    if {[regexp {^(HB|BUF)} $master]} { lappend remove $name }
  }
}
close $channel
puts "scan links [llength $links], delay cells and buffers on them [llength $remove]"
# remove_buffers with no argument strips every buffer, the clock tree too
if {[llength $remove]} {
  remove_buffers {*}$remove
}
estimate_parasitics -placement

# clock nets from a register clock pin up to the clock port
proc clock_path {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { return {} }
  set net [$pin getNet]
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

proc part_level {launch_nets capture_nets} {
  set index 0
  foreach net $capture_nets {
    if {$net in $launch_nets} { return $index }
    incr index
  }
  return none
}

set rows {}
foreach link $links {
  lassign $link capture launch
  if {![string match flop:* $launch]} {
    set level level
    set launch_arrival {}
  }
  set capture_inst [$block findInst [file dirname $capture]]
  if {$capture_inst eq "NULL" || [[$capture_inst getMaster] isBlock]} {
    # partition scan_in pins and scan_out ports: a level crossing
    set slack [get_property [expr {[string match port:* $capture] ? [get_ports [string range $capture 5 end]] : [get_pins $capture]}] slack_min]
    lappend rows [list $capture $launch level {} {} $slack]
    continue
  }
  set capture_arrival [get_property [get_pins [$capture_inst getName]/CLK] arrival_max_rise]
  set slack [get_property [get_pins $capture] slack_min]
  if {[string match flop:* $launch]} {
    set launch_inst [$block findInst [string range $launch 5 end]]
    set level [part_level [clock_path $launch_inst] [clock_path $capture_inst]]
    set launch_arrival [get_property [get_pins [$launch_inst getName]/CLK] arrival_min_rise]
  } else {
    set level level
    set launch_arrival {}
  }
  lappend rows [list $capture $launch $level $launch_arrival $capture_arrival $slack]
}

# summary by level
set out [open $report w]
puts $out "Scan-link hold before repair: [$block getName] ([file tail $::env(DIAG_ODB)]), [llength $remove] delay cells and buffers taken off"
puts $out "Liberty: [file tail [lindex $::env(DIAG_LIBERTY) 0]] and the rest of its corner; flow margin $margin ps"
puts $out [format "%-6s %7s %9s %9s %9s %9s %11s" level links "<0 ps" "<margin" "min ps" "median" "skew med"]
set levels [lsort -unique [lmap row $rows {lindex $row 2}]]
foreach level $levels {
  set slacks {}
  set skews {}
  foreach row $rows {
    lassign $row capture launch l la ca slack
    if {$l ne $level} continue
    if {$slack eq "INF" || $slack eq "-INF"} continue
    lappend slacks $slack
    if {$la ne "" && $ca ne ""} { lappend skews [expr {$ca - $la}] }
  }
  set n [llength $slacks]
  if {!$n} { puts $out "$level: no timed link"; continue }
  set sorted [lsort -real $slacks]
  set negative 0
  set under 0
  foreach s $slacks {
    if {$s < 0} { incr negative }
    if {$s < $margin} { incr under }
  }
  set skew_median [expr {[llength $skews] ? [lindex [lsort -real $skews] [expr {[llength $skews] / 2}]] : 0}]
  puts $out [format "%-6s %7d %9d %9d %9.1f %9.1f %11.1f" $level $n $negative $under [lindex $sorted 0] [lindex $sorted [expr {$n / 2}]] $skew_median]
}
close $out

set out [open $report.rows w]
foreach row $rows { puts $out $row }
close $out

# full paths: the worst links of each level, DIAG_PATHS in all
set picked {}
set per_level [expr {max(2, $::env(DIAG_PATHS) / max(1, [llength $levels]))}]
foreach level $levels {
  set of_level {}
  foreach row $rows {
    if {[lindex $row 2] eq $level && [string is double -strict [lindex $row 5]] && ![string match port:* [lindex $row 0]]} {
      lappend of_level $row
    }
  }
  foreach row [lrange [lsort -real -index 5 $of_level] 0 [expr {$per_level - 1}]] {
    lappend picked [lindex $row 0]
  }
}
set paths $report.paths
set channel [open $paths w]
puts $channel "Hold paths on scan links, before repair ([llength $picked])"
close $channel
foreach pin $picked {
  report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded -fields {slew cap} -digits 1 >> $paths
}
set channel [open $report r]
puts [read $channel]
close $channel
