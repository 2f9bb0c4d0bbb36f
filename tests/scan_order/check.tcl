# Chain-order step on a small chain: the step must keep every functional
# connection and give each chain port one buffer.
#
# chain.v holds six scan flops stitched f0 to f5. They are placed so that
# the walk of the clock net, nearest first from f0, takes f0, f5, f1, f2,
# f3, f4: f5 is no longer last. Its QN reaches scan_out[0] through
# b_repair, b_wire and b_out, and b_repair also feeds g_logic, so the
# chain's end must part from the old last flop below b_repair.
#
# Environment: SCAN_ORDER (the step's script), PLATFORM_DIR. Prints PASS or
# FAIL lines and exits 1 on any FAIL.
set here [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach vt {RVT LVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_verilog $here/chain.v
link_design chain
initialize_floorplan -die_area {0 0 60 30} -core_area {4 4 56 26} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
create_clock -name clk -period 1000 [get_ports clk]
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y} {f0 6 6  f5 8 6  f1 20 6  f2 22 6  f3 40 6  f4 42 6
                    b_repair 50 12  b_wire 50 16  b_out 52 20  g_logic 46 12} {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# the source of a pin: through buffers up to the first other driver or port
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} { return none }
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return loop
}

# Every input of a cell that is not a buffer, scan inputs aside, and every
# output port but the chain's, by its source.
proc functional_sources {block} {
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^BUF} [[$inst getMaster] getName]]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} { continue }
      dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [source_of $iterm]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} { continue }
    set net [$bterm getNet]
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    dict set sources "port [$bterm getName]" [expr {$driver eq "NULL" ? "none" : [source_of $driver]}]
  }
  return $sources
}

set before [functional_sources $block]

set ::env(SCAN_CHAINS) clk:0
set ::env(VBE_LOCKUP_SLACK) 0
source $::env(SCAN_ORDER)

set failed 0
proc result {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} { incr ::failed }
}

# 1. functional connections
set after [functional_sources $block]
set changed {}
dict for {pin source} $before {
  set now [expr {[dict exists $after $pin] ? [dict get $after $pin] : "gone"}]
  if {$now ne $source} { lappend changed "$pin: $source -> $now" }
}
result [expr {[llength $changed] == 0}] "functional sources kept: [dict size $before] pins, changed: [expr {[llength $changed] ? [join $changed {; }] : {none}}]"

# 2. the chain: scan_in[0] to scan_out[0] through all six flops, each once
set net [[$block findBTerm {scan_in[0]}] getNet]
set visited {}
set reached 0
for {set step 0} {$step < 64} {incr step} {
  if {[$net getName] eq [[[$block findBTerm {scan_out[0]}] getNet] getName]} { set reached 1; break }
  set next NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend visited [$inst getName]
      set next [[$inst findITerm QN] getNet]
    } elseif {[regexp {^(BUF|DLL)} $master] && $next eq "NULL"} {
      set next [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]] getNet]
    }
  }
  if {$next eq "NULL"} { break }
  set net $next
}
result [expr {$reached && [lsort $visited] eq {f0 f1 f2 f3 f4 f5} && [lindex $visited end] eq "f4"}] \
  "chain scan_in\[0\] to scan_out\[0\]: [join $visited { }][expr {$reached ? "" : ", port not reached"}]"

# 3. one buffer at each chain port
set in_net [[$block findBTerm {scan_in[0]}] getNet]
set loads [lmap iterm [$in_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  [[$iterm getInst] getMaster] getName
}]
result [expr {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]] && [$in_net isDoNotTouch]}] \
  "scan_in\[0\] meets one buffer, its net held: loads $loads, held [$in_net isDoNotTouch]"
set out_net [[$block findBTerm {scan_out[0]}] getNet]
set driver ""
set others 0
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] } else { incr others }
}
result [expr {[string match BUF* $driver] && $others == 0 && [$out_net isDoNotTouch]}] \
  "scan_out\[0\] driven by one buffer alone, its net held: driver $driver, other loads $others, held [$out_net isDoNotTouch]"

if {$failed} {
  puts "FAIL scan order: $failed of 4 checks failed"
  exit 1
}
puts "PASS scan order: 4 of 4 checks passed"
