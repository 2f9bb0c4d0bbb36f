# Bad input for the spare cell check: one group loses its held gates, another
# is taken out, and one spare output drives a register's data pin.
read_db $::env(SPARE_GOOD_ODB)
set block [ord::get_db_block]

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_.+$} [$inst getName] -> index]} {
    dict lappend groups $index $inst
  }
}
set indices [lsort -integer [dict keys $groups]]
if {[llength $indices] < 3} {
  puts "damage: [llength $indices] spare groups, at least 3 needed"
  exit 1
}

# released gates
foreach inst [dict get $groups [lindex $indices 0]] {
  $inst setDoNotTouch 0
}

# a missing group
foreach inst [dict get $groups [lindex $indices 1]] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
  }
  $inst setDoNotTouch 0
}
foreach inst [dict get $groups [lindex $indices 1]] {
  odb::dbInst_destroy $inst
}

# a used output
set spare_out ""
foreach inst [dict get $groups [lindex $indices 2]] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    set spare_out [$inst findITerm Y]
    break
  }
}
set victim ""
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} { continue }
  if {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
    set victim [$inst findITerm D]
    break
  }
}
if {$spare_out eq "" || $victim eq ""} {
  puts "damage: no spare NAND2 output or register data pin found"
  exit 1
}
set net [odb::dbNet_create $block spare_selftest_used]
$victim disconnect
$victim connect $net
$spare_out connect $net

write_db $::env(SPARE_BAD_ODB)
puts "damage: group [lindex $indices 0] released, group [lindex $indices 1] removed, [[$spare_out getInst] getName]/Y drives [[$victim getInst] getName]/D"
