# Spare cell groups of a placed or routed database
# openroad -exit -no_init -no_splash scripts/spare_check.tcl with SPARE_ODB, SPARE_MIX, SPARE_REACH (um) and SPARE_LIST (CSV written) set

set failures 0
proc result {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# settings
foreach name {SPARE_ODB SPARE_MIX SPARE_REACH SPARE_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![string is double -strict $::env(SPARE_REACH)] || $::env(SPARE_REACH) <= 0} {
  puts "FAIL SPARE_REACH $::env(SPARE_REACH) is not a distance"
  exit 1
}
set mix [dict create TIELOx1_ASAP7_75t_L 1]
foreach entry $::env(SPARE_MIX) {
  if {![regexp {^([A-Za-z0-9_]+):([0-9]+)$} $entry -> name count] || $count < 1} {
    puts "FAIL SPARE_MIX entry $entry is not MASTER:COUNT"
    exit 1
  }
  dict incr mix $name $count
}
if {[catch {read_db $::env(SPARE_ODB)} message]} {
  puts "FAIL $::env(SPARE_ODB) does not load: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# groups by name
set groups [dict create]
set strays {}
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]]} { continue }
  if {[regexp {^spare_([0-9]+)_.+$} [$inst getName] -> index]} {
    dict lappend groups $index $inst
  } else {
    lappend strays [$inst getName]
  }
}
result [expr {[dict size $groups] > 0}] "groups: [dict size $groups] found"
result [expr {![llength $strays]}] "names: [llength $strays] spare cells outside the spare_<group>_<cell> pattern [lrange $strays 0 2]"

# contents against the mix
set incomplete {}
dict for {index cells} $groups {
  set found [dict create]
  foreach inst $cells { dict incr found [[$inst getMaster] getName] }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $mix]} { lappend incomplete spare_$index }
}
result [expr {![llength $incomplete]}] "contents: [llength $incomplete] groups differ from the mix and one TIELOx1 [lrange $incomplete 0 4]"

# placement
set loose {}
dict for {index cells} $groups {
  foreach inst $cells {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend loose [$inst getName]
    }
  }
}
result [expr {![llength $loose]}] "placement: [llength $loose] spare cells unplaced or outside the core [lrange $loose 0 2]"

# The level's cell area leaves out fillers, decaps, taps and the spares,
# so the share is the larger one.
set cell_area 0
set spare_area 0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} { continue }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { continue }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match spare* [$inst getName]]} {
    incr spare_area $area
    incr spare_cells
  } else {
    incr cell_area $area
  }
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 100.0}]
result [expr {$share <= 1.0}] [format "area: %d groups, %d cells, %.2f um2, %.3f%% of %.1f um2 of standard cells without fillers, decaps, taps and spares (limit 1%%)" \
  [dict size $groups] $spare_cells [expr {$spare_area / double($dbu * $dbu)}] $share [expr {$cell_area / double($dbu * $dbu)}]]

# inputs on tie nets, outputs open, supplies connected
set untied {}
set driven {}
set flops 0
set scan_flops {}
set loose_holds {}
set unsupplied {}
dict for {index cells} $groups {
  foreach inst $cells {
    set master [$inst getMaster]
    set is_tie [string match TIE* [$master getName]]
    if {[$master isSequential]} {
      incr flops
      if {[string match SDF* [$master getName]] || [$master findMTerm SI] ne "NULL"} { lappend scan_flops [$inst getName] }
    } elseif {![$inst isDoNotTouch]} {
      lappend loose_holds [$inst getName]
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      set pin_name [$inst getName]/[[$pin getMTerm] getName]
      set kind [[$pin getMTerm] getSigType]
      if {$kind in {POWER GROUND}} {
        if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend unsupplied $pin_name }
      } elseif {[$pin isInputSignal]} {
        set ties 0
        set others 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {![$other isOutputSignal]} { continue }
            if {[string match TIE* [[[$other getInst] getMaster] getName]]} { incr ties } else { incr others }
          }
          incr others [llength [$net getBTerms]]
        }
        if {$ties == 0 || $others > 0} { lappend untied $pin_name }
      } elseif {[$pin isOutputSignal] && !$is_tie && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { lappend driven $pin_name }
      }
    }
  }
}
result [expr {![llength $untied]}] "inputs: [llength $untied] spare inputs not on a net driven by tie cells alone [lrange $untied 0 2]"
result [expr {![llength $driven]}] "outputs: [llength $driven] spare outputs connected [lrange $driven 0 2]"
result [expr {$flops > 0 && ![llength $scan_flops]}] "scan: $flops spare flops, [llength $scan_flops] of them scan flops [lrange $scan_flops 0 2]"
result [expr {![llength $unsupplied]}] "supply: [llength $unsupplied] spare supply pins off their VDD or VSS net [lrange $unsupplied 0 2]"
result [expr {![llength $loose_holds]}] "dont_touch: [llength $loose_holds] spare gates or ties not held [lrange $loose_holds 0 2]"

# group centres, the mean of their cell centres
set centres [dict create]
dict for {index cells} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  dict set centres $index [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# reach, Manhattan from each register's centre to the nearest group centre
# (clock gates count as registers)
set registers 0
set uncovered 0
set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare* [$inst getName]]} { continue }
  incr registers
  set box [$inst getBBox]
  set rx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set ry [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  dict for {index centre} $centres {
    lassign $centre gx gy
    set nearest [expr {min($nearest, abs($gx - $rx) + abs($gy - $ry))}]
  }
  if {$nearest > $reach} { incr uncovered }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
result [expr {$registers > 0 && $uncovered == 0}] [format "reach: %d of %d registers further than %s um from every group (Manhattan, register centre to group centroid), worst %.1f um (%s)" \
  $uncovered $registers $::env(SPARE_REACH) [expr {$worst / $dbu}] $worst_name]

# listing for the integration notes
if {[catch {
  set listing [open $::env(SPARE_LIST) w]
  puts $listing "group,x_um,y_um,cells"
  foreach index [lsort -integer [dict keys $centres]] {
    lassign [dict get $centres $index] gx gy
    set names [lsort [lmap inst [dict get $groups $index] { $inst getName }]]
    puts $listing [format "spare_%d,%.3f,%.3f,%s" $index [expr {$gx / $dbu}] [expr {$gy / $dbu}] [join $names " "]]
  }
  close $listing
} message]} {
  result 0 "listing: $::env(SPARE_LIST) not written: $message"
} else {
  result 1 "listing: [dict size $centres] groups written to $::env(SPARE_LIST)"
}

if {$failures} {
  puts "SPARE CHECK FAILED: $failures problems"
  exit 1
}
puts "SPARE CHECK PASSED"
