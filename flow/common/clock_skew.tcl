# Clock skew repair on the routed top (procedures)
#
# The requirements' core clock skew (100 ps across the hierarchy) is judged
# flat: the four partitions' registers and the top's own. The partitions
# are hardened, so only the top's registers can move. Each register leaf
# of core_clk (a net that drives register clock pins) is measured on the
# final extraction at the slow corner, against the partitions' mean
# register arrival (each partition's core_clk pin plus the mean insertion
# that its flow writes beside the slow view). A leaf later than
# VBE_ECO_CLOCK_WINDOW's second figure takes its driver's clock input from
# a net higher up the same branch, through buffers only, so that no clock
# gate is passed; the buffers that then drive nothing are removed. A leaf
# earlier than the first figure gets one buffer of the tree's kind ahead of
# its driver's clock input.

# rising core_clk arrival at a pin at the slow corner, midway between early
# and late (ps)
proc skew_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times core_clk slow]} { error "clock skew: no core_clk arrival at $pin_name" }
  return [expr {[dict get $times core_clk slow] * 1e12}]
}

# the partitions' mean register arrival at the slow corner (ps)
proc skew_target {} {
  set path [file rootname $::env(VBE_PART_LIB_SLOW)].insertion
  if {![file readable $path]} { error "clock skew: no register insertion $path" }
  set channel [open $path]
  set insertion [string trim [read $channel]]
  close $channel
  if {![string is double -strict $insertion]} { error "clock skew: $path holds no number" }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "vbe_part"} { lappend pins [skew_arrival "[$inst getName]/core_clk"] }
  }
  if {[llength $pins] != 4} { error "clock skew: [llength $pins] partitions, want 4" }
  return [expr {[tcl::mathop::+ {*}$pins] / 4.0 + $insertion}]
}

# the clock input of a tree cell: A of a buffer, CLK of a clock gate
proc skew_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} { return [$inst findITerm A] }
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  return NULL
}

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc skew_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# {leaf net name, driver instance, register clock pin names, earliest,
# latest} for each core_clk leaf of the top's own registers. Each register
# is measured as flat timing measures it: paths of the rising core_clk edge
# alone, midway between early and late. Counted with both edges
# (clock_arrival::latencies), the word FIFOs' gated registers read up to 44
# ps later than flat timing reads them on run T29's final database.
proc skew_leaves {} {
  set block [ord::get_db_block]
  set skip [::clock_arrival::macros]
  sta::worst_slack_cmd max
  set by_net [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set cell [[$pin instance] liberty_cell]
    if {[$cell name] in $skip || [string match ICG* [$cell name]] || [get_property $cell is_memory]} { continue }
    set name [get_full_name $pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk slow]} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock skew: no net at $name" }
    dict lappend by_net [[$iterm getNet] getName] [list [expr {[dict get $times core_clk slow] * 1e12}] $name]
  }
  if {![dict size $by_net]} { error "clock skew: no core_clk register" }
  set leaves {}
  dict for {net_name sinks} $by_net {
    set driver [skew_driver [$block findNet $net_name]]
    set times [lmap sink $sinks {lindex $sink 0}]
    lappend leaves [list $net_name [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}] \
      [lmap sink $sinks {lindex $sink 1}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $leaves
}

# Nets above a cell's clock input, nearest first, through buffers only,
# as {net, its driver's output pin name, levels up}
proc skew_ancestors {inst max_levels} {
  set found {}
  set input [skew_clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
  set net [$input getNet]
  for {set level 1} {$level <= $max_levels} {incr level} {
    set driver [skew_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { break }
    set up [[$driver getInst] findITerm A]
    if {[$up getNet] eq "NULL"} { break }
    set net [$up getNet]
    lappend found [list $net [skew_pin_name [skew_driver $net]] $level]
  }
  return $found
}

# Buffers left without a load are removed, up the branch.
proc skew_prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} { break }
    set driver [skew_driver $net]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { break }
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $up
  }
  return $removed
}

# The edit. Returns the number of leaves changed.
proc skew_repair {} {
  lassign $::env(VBE_ECO_CLOCK_WINDOW) early late
  set max_levels [expr {[info exists ::env(VBE_ECO_CLOCK_LEVELS)] ? $::env(VBE_ECO_CLOCK_LEVELS) : 4}]
  set block [ord::get_db_block]
  set target [skew_target]
  set leaves [skew_leaves]
  set all_times [concat {*}[lmap leaf $leaves {lrange $leaf 3 4}]]
  puts [format "clock skew: target %.1f ps at SS, window %+.1f to %+.1f ps; the top's registers on %d leaves span %+.1f to %+.1f ps" \
    $target $early $late [llength $leaves] \
    [expr {[tcl::mathfunc::min {*}$all_times] - $target}] [expr {[tcl::mathfunc::max {*}$all_times] - $target}]]

  # late leaves first, as a pad on an early one changes no late one
  set moved 0
  set padded 0
  set removed 0
  set missed {}
  foreach leaf [lsort -real -decreasing -index 4 $leaves] {
    lassign $leaf net_name inst pins earliest latest
    if {$latest - $target <= $late} { continue }
    if {$inst eq "NULL" || [skew_clock_input $inst] eq "NULL"} {
      lappend missed [format "%s (%+.1f ps, no buffer or gate drives it)" $net_name [expr {$latest - $target}]]
      continue
    }
    set input [skew_clock_input $inst]
    set here [skew_arrival [skew_pin_name $input]]
    # the nearest net that brings the leaf into the window; else the
    # highest that keeps it after the window's start, as a partial repair
    set choice ""
    set partial ""
    foreach candidate [skew_ancestors $inst $max_levels] {
      lassign $candidate net driver_pin level
      set step [expr {[skew_arrival $driver_pin] - $here}]
      set new_late [expr {$latest + $step - $target}]
      set new_early [expr {$earliest + $step - $target}]
      if {$new_early < $early} { break }
      if {$new_late <= $late} {
        set choice [list $net $level $new_early $new_late]
        break
      }
      set partial [list $net $level $new_early $new_late]
    }
    if {$choice eq ""} {
      lappend missed [format "%s (%+.1f ps, %s)" $net_name [expr {$latest - $target}] \
        [expr {$partial eq "" ? "no branch net above it in the window" : "moved up part of the way"}]]
      if {$partial eq ""} { continue }
      set choice $partial
    }
    lassign $choice net level new_early new_late
    set old [$input getNet]
    $input disconnect
    $input connect $net
    incr removed [skew_prune $old]
    incr moved
    puts [format "clock skew: %s (%d registers, %+.1f to %+.1f ps) now takes %s, %d levels up, predicted %+.1f to %+.1f ps before wires" \
      $net_name [llength $pins] [expr {$earliest - $target}] [expr {$latest - $target}] \
      [$net getName] $level $new_early $new_late]
  }

  foreach leaf [lsort -real -index 3 $leaves] {
    lassign $leaf net_name inst pins earliest latest
    if {$earliest - $target >= $early} { continue }
    if {$inst eq "NULL" || [skew_clock_input $inst] eq "NULL"} {
      lappend missed [format "%s (%+.1f ps early, no buffer or gate drives it)" $net_name [expr {$earliest - $target}]]
      continue
    }
    set input [skew_clock_input $inst]
    set x [expr {[lindex [$inst getLocation] 0] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[lindex [$inst getLocation] 1] / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [get_pins [skew_pin_name $input]] \
      -location [list $x $y] -buffer_name eco_skew_pad_ -net_name eco_skew_net_
    incr padded
    puts [format "clock skew: %s (%d registers, %+.1f to %+.1f ps) padded ahead of %s" \
      $net_name [llength $pins] [expr {$earliest - $target}] [expr {$latest - $target}] [$inst getName]]
  }
  foreach inst [$block getInsts] {
    if {![string match eco_skew_pad_* [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setSigType CLOCK }
    }
  }
  foreach line $missed { utl::warn FLW 951 "clock skew: leaf left outside the window: $line" }
  utl::info FLW 950 "clock skew: $moved late leaves moved up their branch ($removed buffers removed), $padded early leaves padded, [llength $missed] left"
  return [expr {$moved + $padded}]
}
