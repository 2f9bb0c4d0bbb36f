# Outline of vbe_part for release 2.0, from its cell area as placed

# PART_R2_CELL_AREA is the standard cell area that release 2.0's flow places
# (logic, scan, lockup, tree, hold, tap, tie and spare cells, and the growth
# of the later repairs), as the specification derives it from a routed run.
# One side of the die is kept and the other is cut, in row or site steps, to
# the smallest core whose free rows carry the cells at PART_TARGET_UTIL.
# With PART_R2_DIE_WIDTH set, the die keeps that width and its height is cut
# out of the central band between the macro rows. With PART_R2_DIE_HEIGHT,
# it keeps that height and the width comes out of the macro rows' gaps and
# the band alike.
source $::env(PART_FLOW_DIR)/macro_rows.tcl

read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]

set margin $::env(PART_CORE_MARGIN)
set row 0.27
set site 0.054
set target $::env(PART_TARGET_UTIL)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set channel $::env(PART_CHANNEL)
set gap_min $::env(PART_GAP_MIN)

set groups [part_macro_groups $block]
set min_width [expr {ceil([part_min_core_width $groups $channel $gap_min] / $site - 1e-6) * $site}]

# the tallest macro in either row, and the lowest core that keeps a band
set macro_height 0.0
foreach group $groups {
  lassign $group srams rf
  foreach inst [concat $srams [list $rf]] {
    set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight] / 1000.0)}]
  }
}
set min_height [expr {ceil((2 * ($macro_height + $halo_y)) / $row - 1e-6) * $row}]

if {[info exists ::env(PART_R2_DIE_WIDTH)] && $::env(PART_R2_DIE_WIDTH) ne ""} {
  set cut height
  set die_width $::env(PART_R2_DIE_WIDTH)
  set fixed_core [expr {floor(($die_width - 2 * $margin) / $site + 1e-6) * $site}]
  if {$fixed_core < $min_width - 1e-6} {
    error [format "die width %.3f um leaves a core of %.3f um, under the macro rows' %.3f" \
      $die_width $fixed_core $min_width]
  }
} else {
  set cut width
  set die_height $::env(PART_R2_DIE_HEIGHT)
  set fixed_core [expr {floor(($die_height - 2 * $margin) / $row + 1e-6) * $row}]
}

# smallest core for a cell area: {core width, core height, free rows}
proc part_r2_fit {cells} {
  global margin cut fixed_core min_width min_height site row groups channel gap_min halo_x halo_y target
  if {$cut eq "width"} {
    set core_width $min_width
    set core_height $fixed_core
  } else {
    set core_width $fixed_core
    set core_height $min_height
  }
  while {1} {
    set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    set slots [part_macro_slots $groups $core $channel $gap_min]
    lassign [part_free_rows $slots $core $halo_x $halo_y] free segments
    if {$cells <= $target * $free} {
      return [list $core_width $core_height $free]
    }
    if {$cut eq "width"} {
      set core_width [expr {$core_width + $site}]
    } else {
      set core_height [expr {$core_height + $row}]
    }
  }
}

set cells $::env(PART_R2_CELL_AREA)
set spares [expr {$cells * $::env(PART_R2_SPARE_SHARE)}]
lassign [part_r2_fit $cells] core_width core_height free
lassign [part_r2_fit [expr {$cells - $spares}]] bare_width bare_height bare_free

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set bare_die_width [expr {$bare_width + 2 * $margin}]
set bare_die_height [expr {$bare_height + 2 * $margin}]
set report [format {vbe_part outline, release 2.0 (%s cut)
  placed cells                          %9.1f um2
  of them spare cells                   %9.1f um2
  die                         %.3f x %.3f um (%.0f um2)
  core                        %.3f x %.3f um
  placeable rows                        %9.1f um2
  utilization of placeable              %9.2f %%
  without the spare cells     die %.3f x %.3f um (%.0f um2), %.2f %%} \
  $cut $cells $spares $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
  $free [expr {100.0 * $cells / $free}] \
  $bare_die_width $bare_die_height [expr {$bare_die_width * $bare_die_height}] \
  [expr {100.0 * ($cells - $spares) / $bare_free}]]
puts $report

set out [open $::env(WORK_HOME)/outline.txt w]
puts $out $report
close $out

set out [open $::env(WORK_HOME)/outline.mk w]
puts $out "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $out "export CORE_AREA = $margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]"
close $out
