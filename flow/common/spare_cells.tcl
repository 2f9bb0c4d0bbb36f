# Spare cell groups for metal-only changes, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    utl::error FLW 957 "spare_cells: [$inst getName] is there already"
  }
}

# group contents
set members {}
foreach entry $::env(VBE_SPARE_MIX) {
  if {![regexp {^([A-Za-z0-9_]+):([0-9]+)$} $entry -> name count] || $count < 1} {
    utl::error FLW 950 "spare_cells: VBE_SPARE_MIX entry $entry is not MASTER:COUNT"
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "spare_cells: no master $name"
  }
  foreach pattern [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}] {
    if {[string match $pattern $name]} {
      utl::error FLW 952 "spare_cells: $name is a dont-use cell ($pattern)"
    }
  }
  regsub {_ASAP7_75t_.*$} $name "" short
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend members [list ${short}_$copy $master]
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
lappend members [list tie $tie_master]

# The group is packed into two rows, widest cells first, each cell into the
# shorter row, so that it fits the top's 10 um channels beside their halos.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set row_widths {0 0}
set layout {}
set by_width {}
foreach member $members {
  lappend by_width [list [[lindex $member 1] getWidth] {*}$member]
}
foreach member [lsort -integer -decreasing -index 0 $by_width] {
  lassign $member width suffix master
  set level [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
  lappend layout [list $suffix $master [lindex $row_widths $level] $level]
  lset row_widths $level [expr {[lindex $row_widths $level] + $width}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# centroid of the cell centres, from the group's lower left corner
set sum_x 0.0
set sum_y 0.0
set group_area 0
foreach cell $layout {
  lassign $cell suffix master offset level
  set sum_x [expr {$sum_x + $offset + [$master getWidth] / 2.0}]
  set sum_y [expr {$sum_y + ($level + 0.5) * $row_height}]
  incr group_area [expr {[$master getWidth] * [$master getHeight]}]
}
set centre_x [expr {round($sum_x / [llength $layout])}]
set centre_y [expr {round($sum_y / [llength $layout])}]

# keep-outs: macros with their halos, and placement blockages
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# With VBE_SPARE_PIN_KEEPOUT set, no group stands within that many um of a
# macro's signal pins either. On a 60 um lattice centred on the top's core,
# the middle line runs through the partitions' clock pins, and its points
# inside the partitions moved to the channel right in front of each
# partition's pin field: there a group took the sites and tracks that the
# pins' nets need, global route overflowed at the clock pin of u_part1, and
# the first pass of the detailed route stalled four times (run RH2).
# The keep-out holds for the macros named in VBE_SPARE_PIN_KEEPOUT_MASTERS
# (all macros if unset).
set pin_keepout [expr {[info exists ::env(VBE_SPARE_PIN_KEEPOUT)] ? round($::env(VBE_SPARE_PIN_KEEPOUT) * $dbu) : 0}]
set pin_keepout_masters [expr {[info exists ::env(VBE_SPARE_PIN_KEEPOUT_MASTERS)] ? $::env(VBE_SPARE_PIN_KEEPOUT_MASTERS) : "*"}]
if {$pin_keepout > 0} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set listed 0
    foreach pattern $pin_keepout_masters {
      if {[string match $pattern [[$inst getMaster] getName]]} { set listed 1 }
    }
    if {!$listed} { continue }
    set field ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set box [$iterm getBBox]
      if {[$box dx] == 0 && [$box dy] == 0} { continue }
      if {$field eq ""} {
        set field [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $field x0 y0 x1 y1
        set field [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
    if {$field eq ""} { continue }
    lassign $field x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $pin_keepout}] [expr {$y0 - $pin_keepout}] \
      [expr {$x1 + $pin_keepout}] [expr {$y1 + $pin_keepout}]]
    utl::info FLW 958 [format "spare_cells: no group within %.1f um of the pins of %s (%.1f %.1f %.1f %.1f um)" \
      [expr {$pin_keepout / double($dbu)}] [$inst getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}

# free row spans by row bottom, keep-outs cut out
set spans [dict create]
set orients [dict create]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_origin [expr {[lindex [[lindex [$block getRows] 0] getOrigin] 0] % $site_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [expr {max([$box xMin], [$core xMin])}] [expr {min([$box xMax], [$core xMax])}]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} { continue }
    set cut {}
    foreach piece $pieces {
      lassign $piece start end
      if {$x0 > $start} { lappend cut [list $start [expr {min($end, $x0)}]] }
      if {$x1 < $end} { lappend cut [list [expr {max($start, $x1)}] $end] }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    if {[lindex $piece 1] > [lindex $piece 0]} { dict lappend spans [$box yMin] $piece }
  }
  dict set orients [$box yMin] [$row getOrient]
}

# group sites: spans free in two rows, one above the other
set slots {}
foreach y [lsort -integer [dict keys $spans]] {
  set upper [expr {$y + $row_height}]
  if {![dict exists $spans $upper]} { continue }
  foreach low [dict get $spans $y] {
    foreach high [dict get $spans $upper] {
      set start [expr {max([lindex $low 0], [lindex $high 0])}]
      set end [expr {min([lindex $low 1], [lindex $high 1])}]
      set start [expr {$start + ($site_origin - $start) % $site_width}]
      if {$end - $start >= $group_width} { lappend slots [list $y $start $end] }
    }
  }
}
if {![llength $slots]} {
  utl::error FLW 953 "spare_cells: no free site for a group [expr {$group_width / double($dbu)}] um wide"
}

# registers, clock gates among them
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare* [$inst getName]]} { continue }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}

# Groups stand on a square lattice centred on the core. A lattice point
# moves to the nearest free group site, so points inside a macro land at its
# edge, in a channel. A point is dropped when no register lies within reach
# of its site, or when its site is within half a pitch of a group already
# kept and every register that it reaches is reached already. Points are
# taken in order of how far they moved, so the ones left in place come
# first, and every register that any point reaches keeps a group.
set pitch [expr {round($::env(VBE_SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(VBE_SPARE_REACH) * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]

set candidates {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set px [expr {$first_x + $column * $pitch}]
    set py [expr {$first_y + $line * $pitch}]
    set best ""
    foreach slot $slots {
      lassign $slot y start end
      set dy [expr {abs($y + $centre_y - $py)}]
      if {$best ne "" && $dy >= [lindex $best 0]} { continue }
      set x [expr {$px - $centre_x}]
      set x [expr {$x - ($x - $site_origin) % $site_width}]
      set x [expr {min(max($x, $start), $end - $group_width)}]
      set x [expr {$x - ($x - $site_origin) % $site_width}]
      if {$x < $start} { continue }
      set moved [expr {$dy + abs($x + $centre_x - $px)}]
      if {$best eq "" || $moved < [lindex $best 0]} { set best [list $moved $x $y] }
    }
    lappend candidates $best
  }
}

set kept {}
set covered [dict create]
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate moved x y
  set gx [expr {$x + $centre_x}]
  set gy [expr {$y + $centre_y}]
  set near {}
  foreach register $registers {
    lassign $register rx ry name
    if {abs($rx - $gx) + abs($ry - $gy) <= $reach} { lappend near $name }
  }
  if {![llength $near]} { continue }
  set apart 1
  foreach group $kept {
    if {abs([lindex $group 0] + $centre_x - $gx) + abs([lindex $group 1] + $centre_y - $gy) < $pitch / 2} {
      set apart 0
      break
    }
  }
  set fresh 0
  foreach name $near {
    if {![dict exists $covered $name]} {
      set fresh 1
      break
    }
  }
  if {!$apart && !$fresh} { continue }
  lappend kept [list $x $y]
  foreach name $near { dict set covered $name 1 }
}

# coverage
set worst 0
set worst_name ""
set uncovered 0
foreach register $registers {
  lassign $register rx ry name
  set nearest ""
  foreach group $kept {
    set distance [expr {abs([lindex $group 0] + $centre_x - $rx) + abs([lindex $group 1] + $centre_y - $ry)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest eq ""} { set nearest inf }
  if {$nearest > $reach} { incr uncovered }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}

# Fillers, decaps and taps are left out of the level's cell area, so the
# share is the larger one.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} { continue }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { continue }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set spare_area [expr {[llength $kept] * $group_area}]
set share [expr {100.0 * $spare_area / $cell_area}]

# report, then stop on a miss
utl::info FLW 955 [format "spare_cells: %d groups (%d lattice points) of %d cells, %d cells, %.2f um2, %.3f%% of %.1f um2 of standard cells; worst register %.1f um from a group (reach %s um, pitch %s um)" \
  [llength $kept] [llength $candidates] [llength $layout] [expr {[llength $kept] * [llength $layout]}] [expr {$spare_area / double($dbu * $dbu)}] \
  $share [expr {$cell_area / double($dbu * $dbu)}] [expr {$worst / double($dbu)}] $::env(VBE_SPARE_REACH) $::env(VBE_SPARE_PITCH)]
if {$uncovered} {
  utl::error FLW 954 "spare_cells: $uncovered registers lie further than $::env(VBE_SPARE_REACH) um from every group, $worst_name at [expr {$worst / double($dbu)}] um"
}
if {$share > 1.0} {
  utl::error FLW 956 [format "spare_cells: spare cells take %.3f%% of the standard cell area, over 1%%" $share]
}

# groups, numbered west to east
set index 0
set held_cells {}
set held_nets {}
foreach group [lsort -integer -index 0 [lsort -integer -index 1 $kept]] {
  lassign $group x y
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  lappend held_nets $tie_net
  foreach cell $layout {
    lassign $cell suffix master offset level
    set inst [odb::dbInst_create $block $master spare_${index}_$suffix]
    set row_y [expr {$y + $level * $row_height}]
    $inst setOrient [dict get $orients $row_y]
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus PLACED
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && $suffix eq "tie"} { $pin connect $tie_net }
      if {[$pin isInputSignal]} { $pin connect $tie_net }
    }
    if {![$master isSequential]} { lappend held_cells $inst }
  }
  incr index
}

# Supply pins are connected before the hold, since global_connect skips a
# held cell.
global_connect

# Gates, ties and tie nets are held against repair. A held flop stops the
# tree builder, so the flops stay free, clock and data on the tie.
foreach inst $held_cells { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }
