# ECO on the routed partition: detailed route of what eco.tcl changed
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

# Non-default rules off. The tree builder gives its nets a rule of double
# spacing. Read back from a routed database, the router measures that rule
# against the M1 and M2 pin and via shapes of the cells on those nets beside
# the rails, which the first route laid at the normal spacing: on run P8's
# final database that gave about 800 Metal Spacing markers, each between a
# clock net of the tree and VDD or VSS, that no pass removed (runs P7, P9),
# while sign-off's DRC passes the same layout. With the rules off, the router
# judges every net, the ECO's clock nets included, at the normal rules.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 936 "eco: non-default rule taken off $ndr_nets nets before detailed route"

# detailed route
# A new cell can take the last access point of an untouched neighbour's pin,
# and the router then stops with DRT-1231 (run P7). The wires of every net
# on that neighbour go too, and the router runs again.
#
# The router's first pass sweeps the whole block (13 minutes at the
# partition and at the top, runs P10 and T8); later passes work only where
# markers are left. The stage runs at most VBE_ECO_ROUTE_PASSES passes and
# fails on any marker left: with the non-default rules off, the routed
# database itself gives none. Those on the ECO's own nets and cells are
# named.
#
# A round that changed no net (threshold-voltage swaps alone keep every
# wire) is not routed: its wiring is the routed database's, which the
# previous round's route step and sign-off's DRC judged.
set attempts 0
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route [expr {[dict size $touched] > 0}]
if {!$route} {
  utl::info FLW 939 "eco: no net changed, detailed route not run"
}
while {$route} {
  if {![catch {detailed_route -droute_end_iter [expr {$::env(VBE_ECO_ROUTE_PASSES) - 1}] -verbose 1 \
          -output_drc $drc_report} message]} {
    break
  }
  incr attempts
  # The error's own message is its code alone; the pin is named in the log.
  set pin_name ""
  if {[string match *DRT-1231* $message]} {
    flush stdout
    set log [file join $::env(LOG_DIR) [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "eco_route"}].log]
    if {[file readable $log]} {
      set channel [open $log]
      set text [read $channel]
      close $channel
      foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set pin_name $pin
      }
    }
  }
  if {$attempts > 4 || $pin_name eq ""} {
    error "eco: detailed route failed: $message"
  }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance for pin $pin_name" }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] 1
  }
  utl::warn FLW 932 "eco: $pin_name had no access point, its instance's nets are routed again"
  global_route -start_incremental
  global_route -end_incremental
}

# markers on the nets routed again
if {$route} {
  set routed_again [dict keys $touched]
  set markers 0
  set ours 0
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} { continue }
    incr markers
    # names keep their escapes here, as odb writes them
    foreach source [regexp -all -inline {\S+} $sources] {
      if {([regexp {^net:(.*)$} $source -> name] && $name in $routed_again) ||
          ([regexp {^inst:(.*)$} $source -> name] && $name in $changed_insts)} {
        incr ours
        puts "eco: router marker on the ECO's own wiring: $line"
        break
      }
    }
  }
  close $channel
  utl::info FLW 935 "eco: $markers router markers, $ours of them on the [llength $routed_again] nets routed again"
  if {$markers > 0} { error "eco: $markers router markers left, $ours of them on the ECO's own nets and cells" }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
