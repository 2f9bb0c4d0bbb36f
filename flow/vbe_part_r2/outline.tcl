# Outline of vbe_part for release 2.0, from its cell area as placed

# PART_R2_CELL_AREA is the standard cell area that release 2.0's flow places
# (logic, scan, lockup, tree, hold, tap, tie and spare cells, and the growth
# of the later repairs), as the specification derives it from a routed run.
# The die keeps release 1.1's height, so that the top's strip keeps its
# rows, pin sides and bump rows, and its width is cut in site steps to the
# narrowest core whose free rows carry the cells at PART_TARGET_UTIL. The
# macro rows' gaps give up the width.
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
set die_height $::env(PART_R2_DIE_HEIGHT)
set core_height [expr {floor(($die_height - 2 * $margin) / $row + 1e-6) * $row}]

set groups [part_macro_groups $block]
set min_width [expr {ceil([part_min_core_width $groups $channel $gap_min] / $site - 1e-6) * $site}]

# narrowest core for a cell area, and its free rows
proc part_r2_fit {cells} {
  global margin core_height min_width site groups channel gap_min halo_x halo_y target
  set core_width $min_width
  while {1} {
    set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    set slots [part_macro_slots $groups $core $channel $gap_min]
    lassign [part_free_rows $slots $core $halo_x $halo_y] free segments
    if {$cells <= $target * $free} {
      return [list $core_width $free]
    }
    set core_width [expr {$core_width + $site}]
  }
}

set cells $::env(PART_R2_CELL_AREA)
set spares [expr {$cells * $::env(PART_R2_SPARE_SHARE)}]
lassign [part_r2_fit $cells] core_width free
lassign [part_r2_fit [expr {$cells - $spares}]] bare_width bare_free

set die_width [expr {$core_width + 2 * $margin}]
set report [format {vbe_part outline, release 2.0
  placed cells                          %9.1f um2
  of them spare cells                   %9.1f um2
  die                         %.3f x %.3f um (%.0f um2)
  core                        %.3f x %.3f um
  placeable rows                        %9.1f um2
  utilization of placeable              %9.2f %%
  without the spare cells     die %.3f x %.3f um (%.0f um2), %.2f %%} \
  $cells $spares $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
  $free [expr {100.0 * $cells / $free}] \
  [expr {$bare_width + 2 * $margin}] $die_height [expr {($bare_width + 2 * $margin) * $die_height}] \
  [expr {100.0 * ($cells - $spares) / $bare_free}]]
puts $report

set out [open $::env(WORK_HOME)/outline.txt w]
puts $out $report
close $out

set out [open $::env(WORK_HOME)/outline.mk w]
puts $out "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $out "export CORE_AREA = $margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]"
close $out
