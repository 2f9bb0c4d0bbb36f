# Cells of a placed or routed database by class, and its scan links
#
# Reads CLASS_ODB (openroad, no Liberty needed) and writes CLASS_REPORT:
#   scan link   every cell on the way from one flop's output (or a scan
#               port) to the next scan input: the SI pin of a flop, a
#               partition's scan_in pin, or a scan_out port. Such a way is
#               traced backwards from the scan input through single-input
#               cells (buffers, delay cells, inverters, latches); a lockup
#               latch on a link counts here and also as a lockup.
#   SRAM input  a delay cell (HB*) whose output reaches only SRAM inputs,
#               through buffers
#   other hold  any other delay cell
#   tree        buffers and inverters on the clock nets, from the clock
#               ports down to the register and SRAM clock pins (clock gates
#               are logic: synthesis made them)
#   lockup      latches named lockup*
#   spare       cells named spare*
#   physical    taps, end caps and tie cells
#   filler      fillers and decaps (not counted in the cell area)
#   logic       every other standard cell (flops, gates, repair buffers)
# Every standard cell falls in exactly one class; a scan-link cell is
# counted as scan link whatever its master. The script stops with an error
# where a trace meets a cell it cannot class, so that no count is silently
# short.
#
# The classes and their counts are the ones that release 2.0's before and
# after table reads (specification, section Release 2.0).

read_db $::env(CLASS_ODB)
set block [ord::get_db_block]
set report $::env(CLASS_REPORT)

proc master_of {inst} { return [[$inst getMaster] getName] }
proc is_flop {inst} { return [regexp {^(SDFH|DFFH|DFFL|SDFL|ASYNC_DFF)} [master_of $inst]] }
proc is_single_input {inst} { return [regexp {^(BUF|HB|INV|CKINV|DLL|DHL)} [master_of $inst]] }
proc data_input {inst} {
  foreach name {A D} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "no data input on [$inst getName] ([master_of $inst])"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return [list none {}]
}

# scan inputs: flop SI pins, partition scan_in pins, scan_out ports
set scan_inputs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match {scan_in*} [[$iterm getMTerm] getName]]} {
        lappend scan_inputs [list pin $iterm]
      }
    }
  } elseif {[string match SDF* [$master getName]]} {
    lappend scan_inputs [list pin [$inst findITerm SI]]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    lappend scan_inputs [list port $bterm]
  }
}

# links: scan input, its launch point, the cells between
set links {}
set on_link [dict create]
set unconnected 0
foreach entry $scan_inputs {
  lassign $entry kind object
  set net [$object getNet]
  if {$net eq "NULL"} { incr unconnected; continue }
  set cells {}
  set launch ""
  for {set step 0} {$step < 1000} {incr step} {
    lassign [driver_of $net] dkind driver
    if {$dkind eq "port"} { set launch "port:[$driver getName]"; break }
    if {$dkind eq "none"} { error "scan input net [$net getName] has no driver" }
    if {[$driver getMaster] ne "NULL" && [[$driver getMaster] isBlock]} { set launch "block:[$driver getName]"; break }
    if {[is_flop $driver]} { set launch "flop:[$driver getName]"; break }
    if {![is_single_input $driver]} {
      error "scan input net [$net getName] is driven by [$driver getName] ([master_of $driver]), not a flop, port or single-input cell"
    }
    lappend cells $driver
    dict set on_link [$driver getName] 1
    set net [[data_input $driver] getNet]
    if {$net eq "NULL"} { error "[$driver getName] has no input net" }
  }
  if {$launch eq ""} { error "scan trace did not end" }
  if {$kind eq "pin"} {
    set name "[[$object getInst] getName]/[[$object getMTerm] getName]"
  } else {
    set name "port:[$object getName]"
  }
  lappend links [list $name $launch $cells]
}

# clock tree: forward from the clock ports through buffers and inverters
set tree [dict create]
set gates [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK" || [regexp {^(core_clk|hclk)$} [$bterm getName]]} {
    if {[$bterm getNet] ne "NULL"} { lappend frontier [$bterm getNet] }
  }
}
set seen [dict create]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      dict set tree [$inst getName] 1
    } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set gates [$inst getName] 1
    } else {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
    }
  }
}

# SRAM-input delay cells: output reaches only macro input pins via buffers
proc reaches_only_macros {inst depth} {
  if {$depth > 20} { return 0 }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return 0 }
  set any 0
  foreach iterm [[$out getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      set any 1
    } elseif {[regexp {^(BUF|HB)} [master_of $load]]} {
      if {![reaches_only_macros $load [expr {$depth + 1}]]} { return 0 }
      set any 1
    } else {
      return 0
    }
  }
  if {[llength [[$out getNet] getBTerms]]} { return 0 }
  return $any
}

set classes {logic {scan link} {SRAM input hold} {other hold} tree lockup spare physical filler}
foreach class $classes { set count($class) 0; set area($class) 0.0 }
set link_kind [dict create]
set macros 0
set cells_out [open $report.cells w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    puts $cells_out [list [$inst getName] macro [$master getName]]
    continue
  }
  set name [$inst getName]
  set mname [$master getName]
  set a [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[dict exists $on_link $name]} {
    set class {scan link}
    regexp {^([A-Z]+)} $mname -> family
    dict incr link_kind $family
  } elseif {[string match lockup* $name]} {
    set class lockup
  } elseif {[string match spare* $name]} {
    set class spare
  } elseif {[regexp {^(FILLER|DECAP)} $mname] || [$master getType] eq "CORE_SPACER"} {
    set class filler
  } elseif {[regexp {^(TAPCELL|TIE)} $mname] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set class physical
  } elseif {[dict exists $tree $name]} {
    set class tree
  } elseif {[string match HB* $mname]} {
    set class [expr {[reaches_only_macros $inst 0] ? {SRAM input hold} : {other hold}}]
  } else {
    set class logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + $a}]
  puts $cells_out [list $name $class $mname]
}
close $cells_out

# link statistics
set with_cells 0
set by_launch [dict create]
foreach link $links {
  lassign $link name launch cells
  if {[llength $cells]} { incr with_cells }
  dict incr by_launch [lindex [split $launch :] 0]
}

set out [open $report w]
puts $out "Cells by class: [$block getName] ([file tail $::env(CLASS_ODB)])"
puts $out [format "%-18s %8s %10s" class cells um2]
set total 0
set total_area 0.0
foreach class $classes {
  puts $out [format "%-18s %8d %10.1f" $class $count($class) $area($class)]
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts $out [format "%-18s %8d %10.1f" {total less filler} [expr {$total - $count(filler)}] [expr {$total_area - $area(filler)}]]
puts $out "macros $macros"
puts $out "scan inputs [llength $scan_inputs], of them unconnected $unconnected"
puts $out "scan links [llength $links], with at least one cell $with_cells"
puts $out "scan links by launch point: $by_launch"
puts $out "scan-link cells by master family: $link_kind"
set lockups_on_links 0
foreach name [dict keys $on_link] {
  if {[string match lockup* $name]} { incr lockups_on_links }
}
puts $out "lockup latches on scan links $lockups_on_links (counted under scan link)"
puts $out "clock gates on the clock nets: [dict size $gates]"
close $out

# every link, for the diagnosis and the chain checks
set out [open $report.links w]
foreach link $links {
  lassign $link name launch cells
  set masters {}
  foreach cell $cells { lappend masters "[$cell getName]:[master_of $cell]" }
  puts $out [list $name $launch [llength $cells] $masters]
}
close $out

set channel [open $report r]
puts [read $channel]
close $channel

# targets
# CLASS_LINK_LIMIT and CLASS_LOCKUP_LIMIT, where set, are the largest
# number of scan-link cells and lockup latches that the level may carry.
set failed 0
foreach {name class what} {CLASS_LINK_LIMIT {scan link} {scan-link cells} CLASS_LOCKUP_LIMIT lockup {lockup latches}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { continue }
  set limit $::env($name)
  if {![string is integer -strict $limit]} {
    puts "FAIL $name $limit is not a count"
    set failed 1
  } elseif {$count($class) > $limit} {
    puts "FAIL target: $count($class) $what, limit $limit"
    set failed 1
  } else {
    puts "PASS target: $count($class) $what, limit $limit"
  }
}
if {$failed} { exit 1 }
