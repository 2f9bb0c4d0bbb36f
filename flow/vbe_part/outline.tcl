# Outline of vbe_part from its synthesized netlist

source $::env(PART_FLOW_DIR)/macro_rows.tcl

read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# synthesized cells and flops
set cell_area 0.0
set cells 0
set flops 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    incr flops
    set scan_master "SDFHx${drive}_ASAP7_75t_$vt"
    set scan_area [expr {$scan_area + [master_area $scan_master] - $area}]
  }
}

# Hold repair puts about five buffers on every driven SRAM input, because
# their hold time is about 50 ps at every corner.
set hold_buffer [lindex $::env(HOLD_BUF_CELL) 0]
set macro_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[regexp {clk} [$mterm getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set constant 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {!$constant} {
      incr macro_inputs
    }
  }
}
set hold_area [expr {5 * $macro_inputs * [master_area $hold_buffer]}]

# The scan links (QN to the next SI) are short by construction and need
# about one hold buffer for every three flops once the tree is built.
set scan_hold_area [expr {0.3 * $flops * [master_area $hold_buffer]}]

# clock tree, one BUFx4 for every 16 flops
set tree_area [expr {ceil($flops / 16.0) * [master_area BUFx4_ASAP7_75t_L]}]

set needed [expr {$cell_area + $scan_area + $hold_area + $scan_hold_area + $tree_area}]

# The outline keeps the plan's shape (PART_DIE_WIDTH by PART_DIE_HEIGHT), so
# that four partitions still make a 6:1 strip, and grows both sides in steps
# of 0.5% until the free rows carry the cells at the target utilization.
set margin $::env(PART_CORE_MARGIN)
set row 0.27
set site 0.054
set target $::env(PART_TARGET_UTIL)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set channel $::env(PART_CHANNEL)
set gap_min $::env(PART_GAP_MIN)

set groups [part_macro_groups $block]
set min_width [part_min_core_width $groups $channel $gap_min]
set tap_area [master_area $::env(TAP_CELL_NAME)]
set scale 1.0
while {1} {
  set core_width [expr {ceil(max($min_width, $scale * $::env(PART_DIE_WIDTH) - 2 * $margin) / $site) * $site}]
  set core_height [expr {floor(($scale * $::env(PART_DIE_HEIGHT) - 2 * $margin) / $row) * $row}]
  set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  set slots [part_macro_slots $groups $core $channel $gap_min]
  lassign [part_free_rows $slots $core $halo_x $halo_y] free segments

  # an endcap at both ends of every row segment, and a tap every 70 um of row
  set taps [expr {2 * $segments + $free / $row / 70.0}]
  set total [expr {$needed + $taps * $tap_area}]
  if {$total <= $target * $free} {
    break
  }
  set scale [expr {$scale + 0.005}]
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set report [format {vbe_part outline
  synthesized cells        %8d  %9.1f um2
  flops to scan            %8d  %9.1f um2 added
  SRAM inputs for hold     %8d  %9.1f um2 added
  scan links for hold                %9.1f um2 added
  clock tree                         %9.1f um2 added
  taps                     %8d  %9.1f um2 added
  total                              %9.1f um2
  die                      %.3f x %.3f um
  core                     %.3f x %.3f um
  placeable rows                     %9.1f um2
  utilization of placeable           %9.1f %%} \
  $cells $cell_area $flops $scan_area $macro_inputs $hold_area $scan_hold_area $tree_area \
  [expr {int($taps)}] [expr {$taps * $tap_area}] $total \
  $die_width $die_height $core_width $core_height $free [expr {100.0 * $total / $free}]]
puts $report

set out [open $::env(WORK_HOME)/outline.txt w]
puts $out $report
close $out

set out [open $::env(WORK_HOME)/outline.mk w]
puts $out "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $out "export CORE_AREA = $margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]"
close $out
