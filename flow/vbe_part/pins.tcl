# Pins of vbe_part on its east edge

# The east edge faces the top's centre. The input link arrives through the
# top's north channel and the output link leaves through the south one, so
# the in-link pins sit above the clock and the out-link pins below it, all
# within the central band between the macro rows.
source $::env(PART_FLOW_DIR)/macro_rows.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_um [list [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
  [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]
set edge_x [expr {[$die xMax] / 1000.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2000.0}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# north of the clock, nearest first
set north [concat {scan_in[0] scan_in[1] test_mode scan_en core_rst_n pix_in_credit} \
  [bus pix_in_data 28] {pix_in_stripe_end pix_in_row_end pix_in_stripe_start pix_in_valid}]

# south of the clock, nearest first
set south [concat {scan_out[0] scan_out[1] busy pix_out_credit} \
  {pix_out_valid pix_out_stripe_start pix_out_row_end pix_out_stripe_end} \
  [bus pix_out_data 20]]

# Pitch in M4 tracks, as wide as the band allows up to 18 tracks
set layer M4
set track 0.048
set track_offset 0.012
lassign [part_band $core_um $::env(MACRO_ROWS_HALO_Y)] band_lo band_hi
set half [expr {min($band_hi - $centre_y, $centre_y - $band_lo) - 1.0}]
set slots [expr {max([llength $north], [llength $south]) + 1}]
set tracks [expr {min(18, int(floor($half / $slots / $track)))}]
if {$tracks < 4} {
  error "band of [format %.2f [expr {2 * $half}]] um is too short for [expr {[llength $north] + [llength $south] + 1}] pins"
}
set centre_track [expr {round(($centre_y - $track_offset) / $track)}]

proc put_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.24 0.024} \
    -force_to_die_boundary
}

put_pin core_clk $layer $edge_x [expr {$track_offset + $centre_track * $track}]
set i 1
foreach name $north {
  put_pin $name $layer $edge_x [expr {$track_offset + ($centre_track + ($i + 1) * $tracks) * $track}]
  incr i
}
set i 1
foreach name $south {
  put_pin $name $layer $edge_x [expr {$track_offset + ($centre_track - ($i + 1) * $tracks) * $track}]
  incr i
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the east edge"
  }
}
