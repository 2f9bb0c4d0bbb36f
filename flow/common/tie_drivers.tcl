# Constant nets with a large fanout
#
# Synthesis leaves some constants as a tie cell into a small inverter or
# buffer that fans out to dozens of pins. repair_design does not buffer a net
# whose driver sees a constant, and the slew on it broke Liberty's limit at
# the slow corner (0.54 ns against 0.32 on 43 pins). Such drivers are made
# four times stronger here.
set upsized 0
set ::vbe_upsized {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF)x[0-9p]+(f?)_(ASAP7_75t_[A-Z]+)$} $name -> kind fast suffix]} { continue }
  set input ""
  set output ""
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL"} { continue }
    if {[$pin isInputSignal]} { set input [$pin getNet] }
    if {[$pin isOutputSignal]} { set output [$pin getNet] }
  }
  if {$input eq "" || $output eq ""} { continue }
  set tied 0
  foreach pin [$input getITerms] {
    if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} { set tied 1 }
  }
  if {!$tied || [llength [$output getITerms]] <= 9} { continue }
  set stronger [[ord::get_db] findMaster ${kind}x4_$suffix]
  if {$stronger eq "NULL"} { error "tie_drivers: no ${kind}x4_$suffix" }
  $inst swapMaster $stronger
  incr upsized
  lappend ::vbe_upsized [$inst getName]
}
utl::info FLW 921 "tie_drivers: $upsized constant drivers upsized to x4"
