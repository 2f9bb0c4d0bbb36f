# vbe_top macro placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# channels
set west_channel $::env(VBE_WEST_CHANNEL)
set east_channel $::env(VBE_EAST_CHANNEL)
set partition_gap $::env(VBE_PART_GAP)
set sram_band 12.0
set sram_gap 2.0

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc master_size {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# partitions
# 0 and 1 keep their pins on the east edge, 2 and 3 are mirrored (MY) so
# that every partition's pins face the centre region.
set partitions [instances_of vbe_part]
if {[llength $partitions] != 4} {
  error "expected four vbe_part instances, found: $partitions"
}
lassign [master_size [lindex $partitions 0]] part_width part_height
set channel [expr {($die_height - $part_height) / 2.0}]
set part_x [list \
  $west_channel \
  [expr {$west_channel + $part_width + $partition_gap}] \
  [expr {$die_width - $east_channel - 2 * $part_width - $partition_gap}] \
  [expr {$die_width - $east_channel - $part_width}]]
set part_orient {R0 R0 MY MY}
foreach p {0 1 2 3} {
  place_macro -macro_name u_part$p -location [list [lindex $part_x $p] $channel] \
    -orientation [lindex $part_orient $p]
}

# centre region
set centre_west [expr {[lindex $part_x 1] + $part_width}]
set centre_east [lindex $part_x 2]
set centre_axis [expr {($centre_west + $centre_east) / 2.0}]
puts [format "centre region %.3f to %.3f um (%.3f um), channels %.3f um" \
  $centre_west $centre_east [expr {$centre_east - $centre_west}] $channel]

# staging SRAMs
# The OUT memories face outward, to the gather logic beside partitions 1
# and 2. The IN memories face the middle, where the receiver and the
# distributors sit under the stream input pins. IN rows line up with the
# partitions' north edge and OUT rows with their south edge, which leaves
# the north and south channels clear for the links.
set srams [instances_of fakeram7_256x256]
lassign [master_size [lindex $srams 0]] sram_width sram_height
set out0_x [expr {$centre_west + $sram_band}]
set in0_x [expr {$out0_x + $sram_width + $sram_gap}]
set in1_x [expr {2 * $centre_axis - $in0_x - $sram_width}]
set out1_x [expr {2 * $centre_axis - $out0_x - $sram_width}]
set in_y [expr {$die_height - $channel - $sram_height}]
set out_y $channel
foreach {name x y orient} [list \
    u_out0.u_macro $out0_x $out_y R0 \
    u_in0.u_macro $in0_x $in_y MY \
    u_in1.u_macro $in1_x $in_y R0 \
    u_out1.u_macro $out1_x $out_y MY] {
  if {[lsearch -exact $srams $name] < 0} {
    error "staging SRAM $name not found among: $srams"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# back-to-back SRAMs
# Nothing can reach the gap between the backs of IN and OUT, so no cell
# goes there.
foreach {left right} [list u_out0.u_macro u_in0.u_macro u_in1.u_macro u_out1.u_macro] {
  set left_box [[$block findInst $left] getBBox]
  set right_box [[$block findInst $right] getBBox]
  set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
  set top [expr {min([$left_box yMax], [$right_box yMax])}]
  odb::dbBlockage_create $block [$left_box xMax] $bottom [$right_box xMin] $top
}

