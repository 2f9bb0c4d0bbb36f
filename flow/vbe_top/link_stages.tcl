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

# Buffers that timing-driven placement put on a link net while the stage
# still sat at its logic are bypassed before the stage moves. Left in, they
# stay behind and the leg to the partition pin runs out and back.
proc bypass_buffer {buffer} {
  set in [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm Y] getNet]
  if {[llength [$in getBTerms]] && [llength [$out getBTerms]]} {
    return 0
  }
  odb::dbInst_destroy $buffer
  foreach iterm [$out getITerms] {
    $iterm disconnect
    $iterm connect $in
  }
  foreach bterm [$out getBTerms] {
    $bterm disconnect
    $bterm connect $in
  }
  odb::dbNet_destroy $out
  return 1
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Buffers among the loads of a net
proc bypass_loads {net} {
  set count 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        incr count [bypass_buffer [$iterm getInst]]
        set again 1
        break
      }
    }
  }
  return $count
}

# Buffers that drive a net
proc bypass_driver {net} {
  set count 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver] || ![bypass_buffer $driver]} {
      return $count
    }
    incr count
  }
}

# Buffers beside a link flop and beyond its inverters
proc bypass_link_buffers {flop} {
  set count 0
  set output [[$flop findITerm QN] getNet]
  if {$output ne "NULL"} {
    incr count [bypass_loads $output]
    foreach iterm [$output getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          incr count [bypass_loads $next]
        }
      }
    }
  }
  set input [[$flop findITerm D] getNet]
  if {$input ne "NULL"} {
    incr count [bypass_driver $input]
    foreach iterm [$input getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
        set previous [[$inst findITerm A] getNet]
        if {$previous ne "NULL"} {
          incr count [bypass_driver $previous]
        }
      }
    }
  }
  return $count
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
  set bypassed 0
  foreach inst $flops {
    incr bypassed [bypass_link_buffers $inst]
  }
  utl::info FLW 912 "Bypassed $bypassed placement buffers on [llength $flops] link flops."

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
