# Instance boxes of the ECO'd top, with the cells that ECO 1 added marked

read_db $::env(VBE_ECO1_ODB)
set block [ord::get_db_block]
set start [dict create]
set channel [open $::env(VBE_ECO1_START_CELLS)]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} { dict set start $name 1 }
}
close $channel

set out [open $::env(VBE_ECO1_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set new [expr {![dict exists $start [$inst getName]]}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {$new} {
    set kind [expr {[$master isSequential] ? "eco_flop" : "eco_cell"}]
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
