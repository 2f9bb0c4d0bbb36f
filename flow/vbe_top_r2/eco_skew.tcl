# The top's ECO edit with the core_clk skew repair first
#
# flow/common/eco.tcl, with the repair of the top's register leaves
# (clock_skew.tcl) made on the extraction right after the edit's incremental
# global route starts, so that its slew, setup and hold repairs see the
# registers' new clock arrivals.
set common [file join [file dirname [file dirname [file normalize [info script]]]] common]
source /opt/signoff/sdc.tcl
source [file join $common clock_skew.tcl]

rename global_route eco_global_route
proc global_route {args} {
  eco_global_route {*}$args
  if {"-start_incremental" in $args} { skew_repair }
}

source [file join $common eco.tcl]
