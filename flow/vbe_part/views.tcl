# Timing view of vbe_part at one corner, and the abstract

# One corner per session: with several loaded, every view gets the slow
# corner's clock to output.
set corner $::env(VBE_VIEWS_CORNER)
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VBE_VIEWS_ODB)
read_sdc $::env(VBE_VIEWS_SDC)

# parasitics
source $::env(LAYER_PARASITICS_FILE)
set spef [file rootname $::env(VBE_VIEWS_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Before the tree (stages 1 to 3) the clock stays ideal, so the views give
# clock to output and setup from an ideal clock pin and are only estimates.
# From the tree on, the partition's own latency goes into every arc.
regexp {^([0-9])_} [file tail $::env(VBE_VIEWS_ODB)] -> stage
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
utl::info FLW 920 "vbe_part views at $corner from [file tail $::env(VBE_VIEWS_ODB)], clock [expr {$stage >= 4 ? "propagated" : "ideal"}]."

write_timing_model -library_name $::env(VBE_VIEWS_LIBRARY) -cell_name vbe_part $::env(VBE_VIEWS_LIB)

# mean register insertion
# The view's clock tree path spans the SRAM clocks too, which run ahead of
# the registers by design, so the top balances against this mean instead.
# The top measures its own registers midway between the early and the late
# arrival, as flat timing does, so the insertion is taken midway too. The
# late arrival alone carries the 5% late derate: in run T6 it put the
# partitions' registers 13.7 ps (slow) and 12.9 ps (fast) before the
# target that the top was balanced to.
report_wns
# Registers as flat timing counts them: clock pins of edge-triggered
# registers on core_clk, clock gates and SRAMs left out.
set sum 0.0
set registers 0
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set cell [[$pin instance] liberty_cell]
  if {[string match ICG* [$cell name]] || [get_property $cell is_memory]} { continue }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![string match "*core_clk ^ (clock *" [$path tag]]} { break }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  if {[llength $times] != 2} { error "views: no core_clk arrival at [get_full_name $pin]" }
  set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
  incr registers
}
if {$registers == 0} { error "views: no register clock arrival" }
set out [open $::env(VBE_VIEWS_INSERTION) w]
puts $out [format %.2f [expr {$sum / $registers}]]
close $out
utl::info FLW 921 "vbe_part views: mean register insertion [format %.2f [expr {$sum / $registers}]] ps midway over $registers registers at $corner"

if {[info exists ::env(VBE_VIEWS_LEF)] && $::env(VBE_VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VBE_VIEWS_LEF)
}
