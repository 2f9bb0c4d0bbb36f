# Partition clock branch and balance

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set clock core_clk
set tree_buffer [lindex $::env(CTS_BUF_LIST) 0]

# tree root
# One tree buffer under the clock pin takes every load of the clock net, so
# that the register tree has a single root, ahead of which it can be delayed.
set roots [lsort -unique [lmap entry $::vbe_partition_clk {lindex $entry 1}]]
if {[llength $roots] != 1} {
  error "clock_balance: partition clocks on nets $roots"
}
set root_net [$block findNet [lindex $roots 0]]
set core [$block getCoreArea]
lassign [[$block findBTerm $clock] getFirstPinLocation] found x y
set y [expr {min($y, [$core yMax] - [$block micronsToDbu 2.0])}]
set root_point [lmap value [list $x $y] {ord::dbu_to_microns $value}]
set root_loads [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]
set tree_root [insert_buffer -buffer_cell $tree_buffer -net [$root_net getName] -load_pins $root_loads \
  -location $root_point -buffer_name ${clock}_tree_root_ -net_name ${clock}_tree_root_net_]
set tree_root_pin [get_full_name $tree_root]/A

# partition branch
# One buffer under the clock pin drives a chain of tree buffers to each
# partition pin, along the north channel and then down beside the pin.
proc branch_point {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set across [expr {abs($x1 - $x0)}]
  if {$distance <= $across} {
    return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
  }
  set down [expr {$distance - $across}]
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? $down : -$down)}]]
}

set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] ${clock}_partitions_root]
set branch_net [odb::dbNet_create $block ${clock}_partitions]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $root_net
[$branch_root findITerm Y] connect $branch_net
$branch_root setLocation $x $y
$branch_root setPlacementStatus PLACED
foreach entry $::vbe_partition_clk {
  [lindex $entry 0] connect $branch_net
}
estimate_parasitics -placement

set spacing $::env(VBE_PARTITION_CLOCK_SPACING)
set chain_heads {}
foreach entry $::vbe_partition_clk {
  set it [lindex $entry 0]
  set partition [[$it getInst] getName]
  lassign [$it getAvgXY] found x y
  set pin_point [lmap value [list $x $y] {ord::dbu_to_microns $value}]
  set length [expr {abs([lindex $pin_point 0] - [lindex $root_point 0]) + abs([lindex $pin_point 1] - [lindex $root_point 1])}]
  set load [get_pins $partition/core_clk]
  set index 0
  for {set distance $length} {$distance > $spacing / 2.0} {set distance [expr {$distance - $spacing}]} {
    set buffer [insert_buffer -buffer_cell $tree_buffer -load_pins $load \
      -location [branch_point $root_point $pin_point $distance] \
      -buffer_name ${clock}_branch_${partition}_ -net_name ${clock}_branch_${partition}_net_]
    set load [get_pins [get_full_name $buffer]/A]
    incr index
  }
  dict set chain_heads $partition/core_clk [get_full_name $load]
  utl::info FLW 920 [format "Clock branch to %s: %d buffers over %.0f um." $partition $index $length]
}
set branch_root_pin [$branch_root getName]/A
detailed_placement

# A partition's registers are clocked midway between the view's min and max
# clock tree path after its pin, as the top's registers are taken midway
# between their early and late arrivals.
proc view_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "clock_balance: no ${side}_clock_tree_path in $lib"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

set insertion [dict create slow [view_insertion $::env(VBE_PART_LIB_SLOW)] \
  fast [view_insertion $::env(VBE_PART_LIB_FAST)]]
set partition_pins [lmap entry $::vbe_partition_clk {
  set it [lindex $entry 0]
  expr {"[[$it getInst] getName]/[[$it getMTerm] getName]"}
}]

# The top's mean register arrival at one corner, and for each partition that
# mean less the partition's register arrival: positive where the partition
# is early.
proc balance {clock corner insertion partition_pins} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means $corner]]
  set offsets {}
  foreach pin $partition_pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock $corner]]
    dict set offsets $pin [expr {$mean - $arrival - [dict get $insertion $corner]}]
  }
  return [list $mean $offsets]
}

proc report_balance {title clock insertion partition_pins} {
  foreach corner {slow fast} {
    lassign [balance $clock $corner $insertion $partition_pins] mean offsets
    set line [format "clock_balance %s, %s: top registers %.1f ps, view insertion %.1f ps" \
      $title $corner $mean [dict get $insertion $corner]]
    dict for {pin offset} $offsets {
      append line [format ", %s at %.1f (offset %.1f)" $pin \
        [expr {$mean - $offset - [dict get $insertion $corner]}] $offset]
    }
    puts $line
  }
}

# Delay buffers ahead of one pin, beside its cell
proc delay_ahead {pin count master prefix} {
  set iterm [[ord::get_db_block] findITerm $pin]
  lassign [[$iterm getInst] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set added {}
  for {set i 0} {$i < $count} {incr i} {
    lappend added [get_full_name [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
      -location $location -buffer_name ${prefix}_ -net_name ${prefix}_net_]]
  }
  return $added
}

set_propagated_clock [all_clocks]
report_balance "after the tree" $clock $insertion $partition_pins

# balance
# The partitions are first brought level with the latest of them, each by
# delay buffers ahead of its chain. The earlier side, the partition branch
# or the register tree, is then delayed ahead of its root. Each round is
# legalized before it is measured, since the buffers stacked on one spot
# come out faster than once they are spread.
proc pin_delay {pin} {
  set arrival {}
  foreach end {A Y} {
    set vertex [lindex [[get_pins $pin/$end] vertices] 0]
    lappend arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk slow]]
  }
  return [expr {[lindex $arrival 1] - [lindex $arrival 0]}]
}

set tolerance $::env(VBE_CLOCK_BALANCE)
set delay_buffer $::env(VBE_CLOCK_DELAY_BUFFER)
set delays {}
set step 0.0
for {set round 0} {$round < 20} {incr round} {
  lassign [balance $clock slow $insertion $partition_pins] mean offsets
  if {[llength $delays] && $step == 0.0} {
    set step [pin_delay [lindex $delays 0]]
  }
  set latest [tcl::mathfunc::min {*}[dict values $offsets]]
  set moved 0
  dict for {pin offset} $offsets {
    set gap [expr {$offset - $latest}]
    if {$gap > $tolerance / 2.0} {
      set count [expr {$step > 0 ? max(1, int($gap / $step)) : 1}]
      lappend delays {*}[delay_ahead [dict get $chain_heads $pin] $count $delay_buffer clock_balance]
      incr moved
    }
  }
  if {$moved} {
    detailed_placement
    continue
  }
  set average [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [dict size $offsets]}]
  if {abs($average) <= $tolerance / 2.0} {
    break
  }
  set count [expr {$step > 0 ? max(1, int(abs($average) / $step)) : 1}]
  set side [expr {$average > 0 ? $branch_root_pin : $tree_root_pin}]
  lappend delays {*}[delay_ahead $side $count $delay_buffer clock_balance]
  utl::info FLW 922 "Clock balance: $count delay buffers ahead of $side."
  detailed_placement
}
utl::info FLW 921 "Clock balance: [llength $delays] delay buffers."

report_balance "balanced" $clock $insertion $partition_pins

lassign [balance $clock slow $insertion $partition_pins] mean offsets
dict for {pin offset} $offsets {
  if {abs($offset) > $tolerance} {
    error [format "clock_balance: %s's registers %.1f ps from the top's mean, over %s ps" $pin $offset $tolerance]
  }
}
