# Mean register clock arrival, spare flops left out

# A spare flop's clock pin is tied, so the timer gives it no arrival (-INF),
# which would take the mean with it. This replaces the procedure of
# clock_leaves.tcl for release 2.0, whose levels carry spare cells.
proc vbe_register_mean {} {
  set sum 0.0
  set registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} { continue }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival] || !($arrival > -1e30 && $arrival < 1e30)} { continue }
    set sum [expr {$sum + $arrival}]
    incr registers
  }
  if {$registers == 0} { error "no register clock arrival" }
  return [expr {$sum / $registers}]
}
