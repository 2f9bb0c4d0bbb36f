# Distributor link flops beside their select logic, after the link stages

# Where a partition's link has a retiming stage (vbe_link_stage, placed at
# the partition's pin edge by link_stages.tcl), the distributor's link flops
# (pix_in_*) end a cycle that holds the word select, the lane select and the
# radius clamp, while the stage's own cycle holds only wire. Global placement
# does not see the stage move and may leave a link flop, with the enable
# multiplexer that feeds it, out at the partition's pins, so that up to 240 um
# of wire falls inside the logic's cycle. Each link flop, every cell of the
# flops' fan-in cone that feeds nothing else, and every cell that takes a
# flop's output back into that cone, is brought to within
# VBE_DIST_FLOP_REACH um of the centre of the distributor's other registers,
# along the line between the two, so that the wire to the stage lies in the
# stage's cycle. Detailed placement legalizes them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {double($::env(VBE_DIST_FLOP_REACH)) * $dbu}]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock] && [$master getType] eq "CORE"}]
}

# Cells whose outputs feed only the given flops or other cells of the cone
proc exclusive_cone {flops} {
  set members [dict create]
  foreach flop $flops { dict set members $flop flop }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst kind} $members {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked]} continue
        if {$kind eq "flop" && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || [dict exists $members $driver] || ![is_logic $driver]} continue
        set only 1
        foreach out [$driver getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          if {[llength [[$out getNet] getBTerms]]} { set only 0 }
          foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set only 0
            }
          }
        }
        if {$only} {
          dict set members $driver cell
          set changed 1
        }
      }
    }
  }
  set cone {}
  dict for {inst kind} $members {
    if {$kind eq "cell"} { lappend cone $inst }
  }
  return $cone
}

set moved_flops 0
set moved_cells 0
set lanes 0
foreach link {0 1 2 3} {
  # only lanes that have a link stage
  set stage 0
  foreach inst [$block getInsts] {
    if {[string match "u_link$link?part_pix_in_*" [plain_name $inst]]} {
      set stage 1
      break
    }
  }
  if {!$stage} continue
  incr lanes
  # the lane's link flops, and the mean place of its other registers
  set flops {}
  set sx 0
  set sy 0
  set registers 0
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![[$inst getMaster] isSequential] || ![string match "gen_lane?$link?.u_dist.*" $name]} continue
    if {[string match "gen_lane?$link?.u_dist.pix_in_*" $name]} {
      lappend flops $inst
    } else {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
      incr registers
    }
  }
  if {![llength $flops] || !$registers} {
    error "dist_flops: lane $link has [llength $flops] link flops and $registers other registers"
  }
  set ax [expr {$sx / $registers}]
  set ay [expr {$sy / $registers}]
  set cone [exclusive_cone $flops]
  # Cells that take a link flop's output back into the cone, such as an
  # inverter on QN shared by the stage's input and the flop's own enable
  # multiplexer: left at the stage, they put the wire to the stage twice
  # into the flop's own feedback path.
  set members [dict create]
  foreach inst [concat $flops $cone] { dict set members $inst 1 }
  foreach flop $flops {
    foreach out [$flop getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [dict exists $members $inst] || ![is_logic $inst]} continue
        set back 0
        foreach pin [$inst getITerms] {
          if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
          foreach next [[$pin getNet] getITerms] {
            if {[$next isInputSignal] && [dict exists $members [$next getInst]]} { set back 1 }
          }
        }
        if {$back} {
          lappend cone $inst
          dict set members $inst 1
        }
      }
    }
  }
  set lane_flops 0
  set lane_cells 0
  set worst 0
  foreach inst [concat $flops $cone] {
    lassign [$inst getLocation] x y
    set far [expr {hypot($x - $ax, $y - $ay)}]
    if {$far > $worst} { set worst $far }
    if {$far > $reach} {
      set scale [expr {$reach / $far}]
      $inst setLocation [expr {round($ax + ($x - $ax) * $scale)}] [expr {round($ay + ($y - $ay) * $scale)}]
      $inst setPlacementStatus PLACED
      if {$inst in $flops} {
        incr lane_flops
      } else {
        incr lane_cells
      }
    }
  }
  incr moved_flops $lane_flops
  incr moved_cells $lane_cells
  utl::info FLW 930 [format "Lane %d: registers centred at (%.1f, %.1f) um; %d of %d link flops and %d of %d cells of their cone brought to within %s um of it, the farthest from %.1f um." \
    $link [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}] $lane_flops [llength $flops] \
    $lane_cells [llength $cone] $::env(VBE_DIST_FLOP_REACH) [expr {$worst / $dbu}]]
}
if {!$lanes} {
  error "dist_flops: no lane with a link stage"
}
utl::info FLW 931 "Distributor link flops: $moved_flops flops and $moved_cells cone cells moved in $lanes lanes."
