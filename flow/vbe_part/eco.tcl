# ECO on the routed partition
#
# Tie cells go in after the floorplan hook has looked for constant drivers,
# so three INVx1 fed by a TIELO still drive 43 pins each in the chroma
# normalizers (0.53 ns of slew against Liberty's 0.32). They are made four
# times stronger. One scan chain ends on a flop beside an SRAM whose clock
# comes 43 ps before the mean of the port registers, against 42 ps allowed
# (5% of the period), so its clock pin gets a buffer of its own. Only the
# nets that this touches are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBE_ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(VBE_ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# positions before the edit
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

source $::env(COMMON_FLOW_DIR)/tie_drivers.tcl
if {$upsized == 0} {
  error "eco: no constant driver to upsize"
}

# early chain end
set late_clock {}
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] ne {g_vbox[0].u_vbox/g_bank[2].fetch_word[4]$_DFF_P_}} { continue }
  lappend late_clock [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::find_pin "[$inst getName]/CLK"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_clock_delay_ -net_name eco_clock_delay_net_]
  lappend ::vbe_upsized [get_full_name $buffer]
}
if {[llength $late_clock] != 1} {
  error "eco: chain end flop not found"
}
detailed_placement

# Every net on a resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation] &&
      $name ni $::vbe_upsized} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set touched [$net getName] $net
  }
}
foreach net $late_clock {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 930 "eco: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
