# Constraints for the partition's timing views

# write_timing_model counts the driving cell of the clock port into every arc
# of the view (about 25 ps at the slow corner), and the top drives core_clk
# from its own tree. The functional constraints are therefore read with
# set_driving_cell narrowed to the data inputs.
rename set_driving_cell vbe_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_ports $port
    }
  }
  vbe_set_driving_cell {*}[lrange $args 0 end-1] $data_ports
}
source $::env(VBE_MODE_SDC)
rename set_driving_cell {}
rename vbe_set_driving_cell set_driving_cell

# The views keep the shift arcs (scan_in setup and hold, scan_en to the
# flops), so that the top times its chains into the partition in shift mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
