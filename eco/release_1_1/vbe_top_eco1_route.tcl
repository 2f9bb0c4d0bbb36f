# ECO 1: detailed route of the nets that vbe_top_eco1.tcl changed
#
# Each attempt starts from the edited database. A pin that a release net
# needs and that has no access point (DRT-1231) is written to
# eco1_route_pins.txt, and the next attempt takes the wires off every net of
# that pin's instance before it routes, as flow/common/eco_route.tcl does in
# one session. Retried in the same session, the router started from the
# failed attempt's state, at over 11,000 markers, and left 133 and 190 after
# eight passes (runs T15 and T16).
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco.odb
set block [ord::get_db_block]
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
set touched [dict create]
set changed_insts {}
set channel [open $::env(RESULTS_DIR)/6_0_eco_changes.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^net (.*)$} $line -> name]} { dict set touched $name 1 }
  if {[regexp {^inst (.*)$} $line -> name]} { lappend changed_insts $name }
}
close $channel

# non-default rules off, as in release 1.0's ECO rounds (eco_route.tcl)
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 960 "eco1: non-default rule taken off $ndr_nets nets before detailed route"

# pins without access in earlier attempts
# The route is repeatable, so the pins that run T20's attempts met are
# listed in VBE_ECO1_ROUTE_SEED and taken first, and the stage needs one
# attempt where it needed three.
set pins_file $::env(RESULTS_DIR)/eco1_route_pins.txt
set failed_pins {}
foreach file [list $::env(VBE_ECO1_ROUTE_SEED) $pins_file] {
  if {![file exists $file]} { continue }
  set channel [open $file]
  foreach pin [split [read $channel] "\n"] {
    if {$pin ne "" && ![string match "#*" $pin] && $pin ni $failed_pins} { lappend failed_pins $pin }
  }
  close $channel
}
if {[llength $failed_pins] > 0} {
  global_route -start_incremental
  foreach pin_name $failed_pins {
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} { error "eco1: no instance for pin $pin_name" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] 1
    }
    utl::warn FLW 961 "eco1: $pin_name had no access point in an earlier attempt, its instance's nets are routed again"
  }
  global_route -end_incremental
}

# detailed route
set drc_report $::env(REPORTS_DIR)/eco1_route_drc.rpt
if {[catch {detailed_route -droute_end_iter [expr {$::env(VBE_ECO1_ROUTE_PASSES) - 1}] -verbose 1 \
          -output_drc $drc_report} message]} {
  flush stdout
  set pin_name ""
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {[string match *DRT-1231* $message] && [file readable $log]} {
    set channel [open $log]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]] {
      set pin_name $pin
    }
    close $channel
  }
  if {$pin_name eq "" || $pin_name in $failed_pins} { error "eco1: detailed route failed: $message" }
  set channel [open $pins_file a]
  puts $channel $pin_name
  close $channel
  utl::warn FLW 962 "eco1: $pin_name has no access point, the next attempt routes its instance's nets again"
  exit 3
}

# markers on the nets routed again
set routed_again [dict keys $touched]
set markers 0
set ours 0
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} { continue }
  incr markers
  foreach source [regexp -all -inline {\S+} $sources] {
    if {([regexp {^net:(.*)$} $source -> name] && $name in $routed_again) ||
        ([regexp {^inst:(.*)$} $source -> name] && $name in $changed_insts)} {
      incr ours
      break
    }
  }
}
close $channel
utl::info FLW 963 "eco1: $markers router markers, $ours of them on the [llength $routed_again] nets routed again"
if {$markers > 0} { error "eco1: $markers router markers left" }

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
