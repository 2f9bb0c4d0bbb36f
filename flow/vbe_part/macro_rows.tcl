# Macro rows of vbe_part, shared by the outline and the macro placement

# Every vertical stage owns four fakeram_256x64 (its history banks) and one
# fakeregfile_128x64 (its column sums). Stages run west to east, so the first
# stage sits farthest from the pins on the east edge. Each stage puts one
# pair of banks in the north row and one in the south row. The macros' pins
# are all on their west edge (M4), so a pair stands as MY then R0 with a
# routing channel between the two pin edges.
set ::part_sram_master fakeram_256x64
set ::part_rf_master fakeregfile_128x64

# Stage number of a macro instance, from the vbox level of its name
proc part_stage_of {name} {
  if {![regexp {vbox[^0-9/]*([0-9]+)} $name -> stage]} {
    error "macro $name: no vertical stage in its name"
  }
  return [scan $stage %d]
}

# {stage {srams rfs}} for every vertical stage, macros sorted by name
proc part_macro_groups {block} {
  global part_sram_master part_rf_master
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $part_sram_master} {
      set kind srams
    } elseif {$master eq $part_rf_master} {
      set kind rfs
    } else {
      continue
    }
    set stage [part_stage_of [$inst getName]]
    if {![dict exists $groups $stage]} {
      dict set groups $stage [dict create srams {} rfs {}]
    }
    dict with groups $stage { lappend $kind $inst }
  }

  set stages [lsort -integer [dict keys $groups]]
  if {[llength $stages] != 3} {
    error "expected 3 vertical stages with macros, found [llength $stages] ($stages)"
  }
  set result {}
  foreach stage $stages {
    set named {}
    foreach inst [dict get $groups $stage srams] {
      lappend named [list [$inst getName] $inst]
    }
    set srams {}
    foreach pair [lsort -dictionary -index 0 $named] {
      lappend srams [lindex $pair 1]
    }
    set rfs [dict get $groups $stage rfs]
    if {[llength $srams] != 4 || [llength $rfs] != 1} {
      error "stage $stage has [llength $srams] $part_sram_master and [llength $rfs] $part_rf_master, expected 4 and 1"
    }
    lappend result [list $srams [lindex $rfs 0]]
  }
  return $result
}

# Row contents, west to east: {macro INST ORIENT}, {channel} or {gap}.
# North: stage 0 pair, the register files of stages 0 and 1 facing each
# other, stage 1 pair, stage 2 pair. South: stage 0 pair, stage 1 pair, the
# register file of stage 2 facing its own channel, stage 2 pair.
proc part_row_items {groups} {
  lassign [lindex $groups 0] srams0 rf0
  lassign [lindex $groups 1] srams1 rf1
  lassign [lindex $groups 2] srams2 rf2

  set north [list \
    [list macro [lindex $srams0 0] MY] {channel} [list macro [lindex $srams0 1] R0] {gap} \
    [list macro $rf0 MY] {channel} [list macro $rf1 R0] {gap} \
    [list macro [lindex $srams1 0] MY] {channel} [list macro [lindex $srams1 1] R0] {gap} \
    [list macro [lindex $srams2 0] MY] {channel} [list macro [lindex $srams2 1] R0]]
  set south [list \
    [list macro [lindex $srams0 2] MY] {channel} [list macro [lindex $srams0 3] R0] {gap} \
    [list macro [lindex $srams1 2] MY] {channel} [list macro [lindex $srams1 3] R0] {gap} \
    [list macro $rf2 MY] {channel} \
    [list macro [lindex $srams2 2] MY] {channel} [list macro [lindex $srams2 3] R0]]
  return [list $north $south]
}

# Width of a row without its gaps, and the number of gaps
proc part_row_fixed {items channel} {
  set width 0.0
  set gaps 0
  foreach item $items {
    switch [lindex $item 0] {
      macro {
        set width [expr {$width + [[[lindex $item 1] getMaster] getWidth] / 1000.0}]
      }
      channel { set width [expr {$width + $channel}] }
      gap { incr gaps }
    }
  }
  return [list $width $gaps]
}

# Narrowest core that holds both rows
proc part_min_core_width {groups channel gap_min} {
  set widest 0.0
  foreach items [part_row_items $groups] {
    lassign [part_row_fixed $items $channel] width gaps
    set widest [expr {max($widest, $width + $gaps * $gap_min + [llength $items] * 0.054)}]
  }
  return $widest
}

# {INST x y ORIENT} for every macro, in um, inside the core box. The gaps of
# a row share whatever width the macros and channels leave. Positions snap
# to the site and row grid of the core.
proc part_macro_slots {groups core channel gap_min} {
  lassign $core core_lx core_ly core_ux core_uy
  set site 0.054
  set row 0.27
  set slots {}
  set row_index 0
  foreach items [part_row_items $groups] {
    lassign [part_row_fixed $items $channel] fixed gaps
    # One site per macro is held back, as positions snap up to the site grid
    # to keep every channel at its full width.
    set gap [expr {($core_ux - $core_lx - $fixed - [llength $items] * $site) / $gaps}]
    if {$gap < $gap_min - 1e-6} {
      error [format "core width %.3f um leaves %.3f um gaps, under %.3f" \
        [expr {$core_ux - $core_lx}] $gap $gap_min]
    }
    set x $core_lx
    foreach item $items {
      switch [lindex $item 0] {
        macro {
          set inst [lindex $item 1]
          set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
          set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
          set snapped_x [expr {$core_lx + ceil(($x - $core_lx) / $site - 1e-6) * $site}]
          if {$row_index == 0} {
            set y [expr {$core_ly + floor(($core_uy - $height - $core_ly) / $row + 1e-6) * $row}]
          } else {
            set y $core_ly
          }
          lappend slots [list $inst $snapped_x $y [lindex $item 2]]
          set x [expr {$snapped_x + $width}]
        }
        channel { set x [expr {$x + $channel}] }
        gap { set x [expr {$x + $gap}] }
      }
    }
    incr row_index
  }
  return $slots
}

# Standard cell rows left over once macros and their halos are cut out:
# {area in um2, number of row segments}
proc part_free_rows {slots core halo_x halo_y} {
  lassign $core core_lx core_ly core_ux core_uy
  set row 0.27
  set rows [expr {int(floor(($core_uy - $core_ly) / $row + 1e-6))}]
  set area 0.0
  set segments 0
  for {set i 0} {$i < $rows} {incr i} {
    set row_lo [expr {$core_ly + $i * $row}]
    set row_hi [expr {$row_lo + $row}]
    set blocked {}
    foreach slot $slots {
      lassign $slot inst x y orient
      set master [$inst getMaster]
      set width [expr {[$master getWidth] / 1000.0}]
      set height [expr {[$master getHeight] / 1000.0}]
      if {$row_hi <= $y - $halo_y + 1e-6 || $row_lo >= $y + $height + $halo_y - 1e-6} {
        continue
      }
      lappend blocked [list [expr {max($core_lx, $x - $halo_x)}] \
        [expr {min($core_ux, $x + $width + $halo_x)}]]
    }
    set covered 0.0
    set reach $core_lx
    foreach span [lsort -real -index 0 $blocked] {
      lassign $span lo hi
      if {$lo > $reach + 1e-6} {
        incr segments
      }
      set lo [expr {max($lo, $reach)}]
      if {$hi > $lo} {
        set covered [expr {$covered + $hi - $lo}]
        set reach $hi
      }
    }
    if {$reach < $core_ux - 1e-6} {
      incr segments
    }
    set area [expr {$area + ($core_ux - $core_lx - $covered) * $row}]
  }
  return [list $area $segments]
}

# Lower and upper edge of the central band between the macro rows, um
proc part_band {core halo_y} {
  global part_sram_master
  lassign $core core_lx core_ly core_ux core_uy
  set master [[ord::get_db] findMaster $part_sram_master]
  set height [expr {[$master getHeight] / 1000.0}]
  set row 0.27
  set north_y [expr {$core_ly + floor(($core_uy - $height - $core_ly) / $row + 1e-6) * $row}]
  return [list [expr {$core_ly + $height + $halo_y}] [expr {$north_y - $halo_y}]]
}
