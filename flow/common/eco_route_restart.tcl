# ECO route step (flow/common/eco_route.tcl), started again from the edited
# database when a pin loses its access

# A new cell can take the last access point of an untouched neighbour's pin,
# and the router then stops with DRT-1231. eco_route.tcl takes the wires off
# that neighbour's nets and runs the router again in the same session, which
# then starts from the global routes of the whole block (release 1.2's run
# R3: 11,106 markers after its first pass, 33 after its eighth; release
# 2.0's run R10a: 11,210 after its first). Here the neighbour is listed
# and the session stops instead, and the recipe starts the step again, which
# takes the listed neighbours' wires off right after reading the edited
# database.
set access_list $::env(RESULTS_DIR)/6_0_eco_access.txt
set release_route [file join [file dirname [file normalize [info script]]] eco_route.tcl]

rename read_db release_read_db
proc read_db {args} {
  release_read_db {*}$args
  if {![file exists $::access_list]} { return }
  set block [ord::get_db_block]
  set channel [open $::access_list]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 941 "eco: wires of $name taken off, one of its pins had no access point"
  }
}

rename detailed_route release_detailed_route
proc detailed_route {args} {
  if {![catch {release_detailed_route {*}$args} message]} { return }
  if {![string match *DRT-1231* $message]} { error $message }

  # the pin is named in the log only
  flush stdout
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set channel [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$pins eq ""} { error "eco: DRT-1231 without a pin in $log" }
  set pin_name [lindex $pins end]
  set channel [open $::access_list a]
  puts $channel [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  close $channel
  utl::warn FLW 942 "eco: $pin_name had no access point, the step starts again"
  exit 1
}

source $release_route
