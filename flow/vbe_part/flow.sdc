# Flow constraints of vbe_part: the functional mode with scan left free

source $::env(VBE_MODE_SDC)

# The flow times scan_en and test_mode as live inputs, so that placement and
# repair also see the shift paths (QN to SI) and fix their hold.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en only changes while the clock is held between shift and capture, and
# in shift the cycle is 10 ns, so its fanout to every flop gets ten cycles.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
