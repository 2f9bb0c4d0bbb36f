# vbe_top power grid

source $::env(VBE_TOP_FLOW)/bumps.tcl

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 carry the bump current in 1.6 um straps, VDD and VSS 6.25 um
# apart, so that every bump pad (16 um) covers one strap of each net.
set strap_pitch [expr {$::bump_pitch / 4.0}]
set strap_width 1.6
set core [[ord::get_db_block] getCoreArea]
set x_offset [strap_offset [lindex [bump_columns] 0] [ord::dbu_to_microns [$core xMin]] $strap_pitch $strap_width]
set y_offset [strap_offset [lindex [bump_rows] 0] [ord::dbu_to_microns [$core yMin]] $strap_pitch $strap_width]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
  -pitch $strap_pitch -offset $y_offset
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
  -pitch $strap_pitch -offset $x_offset

# via stacks
# pdngen's default arrays put V6 cuts 34 nm apart and V8 cuts too close for
# the DRC deck, so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# The M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells vbe_part -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# staging SRAMs
# Their supply pins are M4 rails, reached from the core grid's M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
