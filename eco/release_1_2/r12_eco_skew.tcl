# Release 1.2's ECO edit step: release 1.0's (flow/common/eco.tcl) with the
# clock skew repair (r12_clock_skew.tcl) made first, on the extraction that
# the step reads, right after its incremental global route starts and
# before its slew, setup and hold repairs, which then see the registers'
# new clock arrivals.
set here [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source [file join $here r12_clock_skew.tcl]

rename global_route release_global_route
proc global_route {args} {
  release_global_route {*}$args
  if {"-start_incremental" in $args} { skew_repair }
}

source [file join $here .. flow common eco.tcl]
