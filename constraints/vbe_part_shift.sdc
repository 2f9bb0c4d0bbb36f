# vbe_part, scan shift mode (ps, fF)

# core_clk at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Shift holds scan_en and test_mode high for the whole mode, so every flop
# takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port electrical environment
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $data_inputs
set_load 10 [all_outputs]

# port budgets
# The tester drives and samples every port at the shift rate. We allow
# 3 ns outside on either side of the 10 ns cycle, and nothing for hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# link, reset and test controls at the shift rate
set other_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_stripe_start pix_in_row_end pix_in_stripe_end pix_out_credit core_rst_n scan_en test_mode}]
set_input_delay {*}$outside -max 3000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set other_outputs [get_ports {pix_in_credit pix_out_valid pix_out_data[*] pix_out_stripe_start pix_out_row_end pix_out_stripe_end busy}]
set_output_delay {*}$outside -max 3000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
