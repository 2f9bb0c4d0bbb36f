# Bad input for the cell class count: a buffer on one scan link
read_db $::env(CLASS_GOOD_ODB)
set block [ord::get_db_block]

set link ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { continue }
  set link $scan_in
  break
}
if {$link eq ""} {
  puts "link_buffer: no scan input found"
  exit 1
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master selftest_link_buffer]
set net [odb::dbNet_create $block selftest_link_net]
set launch_net [$link getNet]
$link disconnect
$link connect $net
[$buffer findITerm A] connect $launch_net
[$buffer findITerm Y] connect $net
write_db $::env(CLASS_BAD_ODB)
puts "link_buffer: selftest_link_buffer on [[$link getInst] getName]/SI"
