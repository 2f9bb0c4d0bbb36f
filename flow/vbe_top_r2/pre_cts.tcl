# Before the clock tree: release 1.1's trunk and taps, then no dummy loads

source $::env(VBE_TOP_FLOW)/pre_cts.tcl

# The builder's load-balancing inverters switch every cycle and take power
# for no gain in skew or hold (specification, section Release 2.0, Power).
lappend ::env(CTS_ARGS) -dont_use_dummy_load
