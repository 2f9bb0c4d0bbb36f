# The top's second ECO edit, with wide register leaves cut first
#
# flow/common/eco.tcl, with the split of wide register leaves made on the
# extraction right after the edit's incremental global route starts, so
# that its slew, setup and hold repairs see the registers' new clock
# arrivals.
set common [file join [file dirname [file dirname [file normalize [info script]]]] common]

# Register leaves wider than VBE_ECO_CLOCK_SPAN um with a clock pin over
# VBE_ECO_CLOCK_SLEW ps at SS. One buffer cannot drive such a leaf within
# the clock slew limit: in run R10 the leaf of u_cfg_sync.status_core_q, 20
# registers over 156 um of the north channel, read 102.5 ps at TT against
# 60. Its registers are cut by x into groups no wider than the span, and
# each group beyond the first gets a copy of the leaf's buffer, at its
# centroid and on the same input net, so that no level is added.
proc split_wide_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span_limit [expr {$::env(VBE_ECO_CLOCK_SPAN) * $dbu}]
  set split 0
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set registers {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] ||
          [string match ICG* [$master getName]]} { continue }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { continue }
      lappend registers [list $x $y $iterm]
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$driver eq "" || [llength $registers] < 4 || $worst <= $::env(VBE_ECO_CLOCK_SLEW)} { continue }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { continue }
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} { continue }
    set registers [lsort -integer -index 0 $registers]
    set span [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
    if {$span <= $span_limit} { continue }

    set groups [expr {int(ceil(double($span) / $span_limit))}]
    set size [expr {int(ceil(double([llength $registers]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $registers [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {![llength $members]} { continue }
      # at the register nearest the group's centroid, which stands on a row
      set mx [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
      set my [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
      set nearest ""
      foreach member $members {
        set distance [expr {abs([lindex $member 0] - $mx) + abs([lindex $member 1] - $my)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance {*}[[[lindex $member 2] getInst] getLocation]] }
      }
      lassign $nearest distance cx cy
      if {$group == 0} {
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        continue
      }
      set name "eco_leaf_${split}_$group"
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set leaf [odb::dbNet_create $block "${name}_net"]
      $leaf setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $leaf
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      incr copies
    }
    puts [format "eco: clock leaf %s, %d registers over %.1f um, %.1f ps at the slow corner, cut into %d groups" \
      [$net getName] [llength $registers] [expr {$span / double($dbu)}] $worst $groups]
    incr split
  }
  utl::info FLW 952 "eco: $split wide clock leaves cut, $copies leaf buffers copied"
}

rename global_route eco_global_route
proc global_route {args} {
  eco_global_route {*}$args
  if {"-start_incremental" in $args} { split_wide_leaves }
}

source [file join $common eco.tcl]
