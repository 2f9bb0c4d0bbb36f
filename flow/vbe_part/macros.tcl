# Macro rows along the north and south edges of vbe_part

source $::env(PART_FLOW_DIR)/macro_rows.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_um [list [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
  [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]

set groups [part_macro_groups $block]
set slots [part_macro_slots $groups $core_um $::env(PART_CHANNEL) $::env(PART_GAP_MIN)]

foreach slot $slots {
  lassign $slot inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
