# Instance boxes of the placed top, for its picture

read_db $::env(VBE_TOP_ODB)
set block [ord::get_db_block]
set out [open $::env(VBE_TOP_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[$master getType] eq "CORE"} {
    set kind cell
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
