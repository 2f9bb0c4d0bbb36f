# Names of the cells in the ECO's start database

read_db $::env(VBE_ECO1_ODB)
set out [open $::env(VBE_ECO1_START_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { puts $out [$inst getName] }
}
close $out
