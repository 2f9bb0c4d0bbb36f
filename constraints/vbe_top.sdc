# vbe_top, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 841.7 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# test controls
# The flow sets VBE_SCAN_FREE to leave scan_en and test_mode free, so that
# placement and repair also see the shift paths and fix their hold.
set test_controls [get_ports {scan_en test_mode}]
if {![info exists ::env(VBE_SCAN_FREE)] || !$::env(VBE_SCAN_FREE)} {
  # scan shift off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test mode off, so the reset synchronizers drive the resets
  set_case_analysis 0 [get_ports test_mode]
}

# port electrical environment
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $data_inputs
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# stream input, core_clk
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*] s_axis_tdest[*] m_axis_tready}]
set_input_delay {*}$core_outside -max 340 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs

# stream output, core_clk
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*] m_axis_tdest[*]}]
set_output_delay {*}$core_outside -max 380 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AHB-Lite, hclk
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan chains, each on its own clock
# Chains 0 to 9 are clocked by core_clk and chain 10 by hclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 340 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 380 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 1100 [get_ports {scan_in[10]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$fabric_outside -max 1100 [get_ports {scan_out[10]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[10]}]

# The flow stitches the chains after placement and keeps the two exceptions
# below from the start. A netlist without chains has no path for them.
set chains [expr {[info exists ::env(VBE_SCAN_FREE)] || [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]}]
if {$chains} {
  # In functional mode scan_en is 0, so scan_in reaches only deselected scan
  # inputs, and scan_out is not observed. The partitions' chains also run
  # straight to pins up to 400 um away. Shift mode times the chains, and hold
  # stays checked here.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # The same holds for the chain outputs.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# test controls left free by the flow
if {[info exists ::env(VBE_SCAN_FREE)] && $::env(VBE_SCAN_FREE)} {
  set_input_delay {*}$core_outside -max 340 $test_controls
  set_input_delay {*}$core_outside -min 0 $test_controls
  set_input_delay {*}$fabric_outside -max 1100 -add_delay $test_controls
  set_input_delay {*}$fabric_outside -min 0 -add_delay $test_controls
  # scan_en and test_mode change only while the clocks are held between
  # shift and capture, and shift runs at 10 ns, so the flow gives them ten
  # cycles, as the partition's flow does.
  set_multicycle_path -setup 10 -from $test_controls
  set_multicycle_path -hold -end 9 -from $test_controls
}

# asynchronous resets
# core_rst_n asserts asynchronously through its reset synchronizer and the
# handshake gates behind it. One core_clk period lets every register of the
# domain see the reset in the cycle after it asserts.
set_max_delay 841.7 -ignore_clock_latency -from [get_ports core_rst_n]
# Release is synchronous behind the synchronizer, so no hold check applies.
set_false_path -hold -from [get_ports core_rst_n]
# hresetn likewise, bounded by one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# Release is synchronous here too, with no hold check.
set_false_path -hold -from [get_ports hresetn]

# configuration handshake, hclk to core_clk
set config_launch [get_cells {u_cfg_sync.req_q* u_cfg_sync.data_*}]
# req passes a two-flop synchronizer, and the configuration register holds
# still from the toggle of req until ack returns. The core samples it two
# core_clk edges after req at the earliest, so one core_clk period (the faster
# clock) bounds the skew between req and the data.
set_max_delay 841.7 -ignore_clock_latency -from $config_launch -to [get_clocks core_clk]
# The two clocks are asynchronous, so no hold check applies.
set_false_path -hold -from $config_launch -to [get_clocks core_clk]

# status handshake, core_clk to hclk
set status_launch [get_cells {u_cfg_sync.ack_q* u_cfg_sync.status_core_q*}]
# ack and the status snapshot change at the same core_clk edge. hclk takes
# the snapshot only after ack has passed its own two-flop synchronizer, so
# one core_clk period (the faster clock) bounds the skew here too.
set_max_delay 841.7 -ignore_clock_latency -from $status_launch -to [get_clocks hclk]
# The two clocks are asynchronous, so no hold check applies.
set_false_path -hold -from $status_launch -to [get_clocks hclk]
