# vbe_part, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 841.7 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# test controls
# Scan shift and test mode are off for the whole functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port electrical environment
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $data_inputs
set_load 10 [all_outputs]

# port budgets
# Every link leg runs flop to flop: the top's launching flop and about 150 um
# of buffered wire on one side, the partition's pin flop on the other. We give
# each side about half the cycle. Outside, 400 ps covers clock to Q (about
# 60 ps at the slow corner), 150 um of buffered M4 or M6 wire (about 200 ps)
# and the top's skew and setup, which leaves the partition about 415 ps after
# uncertainty for its port buffer and the wire to its pin flop. Hold counts
# nothing from outside, so -min is 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# link from the top
set link_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_stripe_start pix_in_row_end pix_in_stripe_end pix_out_credit}]
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# link to the top
set link_outputs [get_ports {pix_in_credit pix_out_valid pix_out_data[*] pix_out_stripe_start pix_out_row_end pix_out_stripe_end busy}]
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# reset, registered at its pin like the link
set_input_delay {*}$outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# scan and test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
