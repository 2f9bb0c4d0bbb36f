# Link stages beside their partitions, after global placement

# The leg between a stage and its partition has only the top's share of the
# link budget, and the leg toward the centre has nearly a whole cycle. Each
# stage of partitions 0 and 3 therefore goes into the channel at the
# partition's pin edge, level with the pins that it drives or reads: the
# in-link stage (with its credit back) beside the in-link pins, the out-link
# stage beside the out-link pins. Detailed placement legalizes them.
set block [ord::get_db_block]
set pitch [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set gap [expr {round($::env(VBE_PART_GAP) * [$block getDbUnitsPerMicron])}]

proc pin_level {part pattern} {
  set ys {}
  foreach iterm [$part getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend ys $y
      }
    }
  }
  if {![llength $ys]} {
    error "no pin $pattern on [$part getName]"
  }
  return [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Inverters and buffers that only join the flop to one other pin
proc companions {flop} {
  set found {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isClocked] || [[$iterm getMTerm] getName] eq "SE"} continue
    if {[llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $flop && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc stack_up {patterns x y pitch} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend flops $inst
        break
      }
    }
  }
  if {![llength $flops]} {
    error "no link stage flops match $patterns"
  }
  set y [expr {$y - [llength $flops] * $pitch / 2}]
  foreach inst $flops {
    $inst setLocation $x $y
    foreach companion [companions $inst] {
      $companion setLocation $x $y
    }
    incr y $pitch
  }
  return [llength $flops]
}

foreach link {0 3} {
  set part [$block findInst u_part$link]
  set box [$part getBBox]
  if {[$part getOrient] eq "R0"} {
    set x [expr {[$box xMax] + $gap / 4}]
  } else {
    set x [expr {[$box xMin] - 3 * $gap / 4}]
  }
  set toward [stack_up [list "u_link$link?part_rst_n*" "u_link$link?part_pix_in_*" \
    "u_link$link?top_pix_in_credit*"] $x [pin_level $part pix_in_*] $pitch]
  set from [stack_up [list "u_link$link?top_pix_out_*" "u_link$link?top_busy*" \
    "u_link$link?part_pix_out_credit*"] $x [pin_level $part pix_out_*] $pitch]
  utl::info FLW 911 "Link stage $link: $toward in-link and $from out-link flops beside u_part$link."
}
