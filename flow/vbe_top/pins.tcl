# vbe_top pin placement

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_width / 2.0}]

# core_clk
# The clock enters at the middle of the north edge, over the trunk that
# feeds the four partitions and the centre region.
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] \
  -pin_size {0.024 0.6} -force_to_die_boundary

# stream input, core reset and core scan inputs, middle of the north edge
set north_span 32.0
set north_pins [concat \
  [get_ports {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser[*] s_axis_tdest[*]}] \
  [get_ports {s_axis_tdata[*]}] \
  [get_ports {core_rst_n scan_en test_mode}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]]
set_io_pin_constraint -pin_names $north_pins \
  -region [format "top:%.3f-%.3f" [expr {$middle - $north_span}] [expr {$middle + $north_span}]]

# stream output and core scan outputs, middle of the south edge
set south_span 28.0
set south_pins [concat \
  [get_ports {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser[*] m_axis_tdest[*]}] \
  [get_ports {m_axis_tdata[*]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]]
set_io_pin_constraint -pin_names $south_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - $south_span}] [expr {$middle + $south_span}]]

# AHB-Lite, hclk and its scan chain, west edge
set west_pins [get_ports {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hrdata[*] hresp scan_in[10] scan_out[10]}]
set_io_pin_constraint -pin_names $west_pins \
  -region [format "left:%.3f-%.3f" 15.0 [expr {$die_height - 15.0}]]
