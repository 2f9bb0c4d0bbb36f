# ECO 1 on the released top: row length check and ID 0x56420002
#
# The ECO logic (vbe_top_eco1_logic.sv, mapped by vbe_top_eco1_logic.ys) is
# instantiated in the final database of release 1.0 and joined to the
# release's own nets. Every release cell stays where it is, the new cells are
# legalized into the free sites beside the logic that they join, and only
# the nets with a new or changed pin are routed again, by eco_route.tcl from
# the database that this script writes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VBE_ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(VBE_ECO_SPEF)
}

proc eco_error {message} {
  error "eco1: $message"
}

proc release_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { eco_error "no instance $name in the release database" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# state of the release
set release_insts [dict create]
foreach inst [$block getInsts] {
  dict set release_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set release_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set release_nets [$net getName] [net_pins $net]
}

# Fillers come out for legalization, and those that no new cell covers go
# back under their own names, so that the release's fill stays as it was.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { continue }
  set box [$inst getBBox]
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
remove_fillers
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
set wired_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set wired_before [$net getName] 1 }
}
global_route -start_incremental

# release nets that the ECO logic reads
# A flop's QN is the inverse of its register. The resets are taken where the
# release's own logic of the same register group reads them.
set rx_valid [release_inst {u_rx.in_valid$_SDFF_PN0_}]
set rx_last [release_inst {u_rx.in_last$_DFF_P_}]
set rx_first [release_inst {u_rx.in_user\[0\]$_DFF_P_}]
set rx_dest0 [release_inst {u_rx.in_dest\[0\]$_DFF_P_}]
set rx_dest1 [release_inst {u_rx.in_dest\[1\]$_DFF_P_}]
set req_sync [release_inst {u_cfg_sync.u_req_sync.q$_DFF_P_}]
set ack [release_inst {u_cfg_sync.ack_q$_SDFFE_PN0P_}]
set core_rst_q [release_inst {u_cfg_sync.core_rst_q$_DFF_P_}]
set ready [release_inst {u_regs.ready_q$_SDFF_PN1_}]
set core_stage [release_inst {u_core_reset.stages\[1\]$_DFF_PN0_}]

# The core reset: the test-mode mux behind the synchronizer's last stage,
# the only cell that reads its QN, drives the active-high reset tree.
set core_reset ""
foreach iterm [[pin_net $core_stage QN] getITerms] {
  if {[$iterm isInputSignal]} {
    if {$core_reset ne ""} { eco_error "the core reset synchronizer's QN has more than one load" }
    set core_reset [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$core_reset eq ""} { eco_error "no load on the core reset synchronizer's QN" }

# The nets of a buffer tree from its root, through buffers alone, each with
# its driver's place.
proc buffer_tree {root} {
  set found [list $root]
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [lsearch -exact $found $out] < 0} {
          lappend found $out
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The copy of a net in its buffer tree whose driver is nearest to a point.
# The core reset is taken there, so that its root, which crosses the
# receiver's crowded channel, keeps its wires.
proc nearest_copy {root x y} {
  set best $root
  set best_distance -1
  foreach net [buffer_tree $root] {
    set driver [net_driver $net]
    if {$driver eq ""} { continue }
    lassign [pin_xy $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
lassign [pin_xy [$rx_valid findITerm CLK]] receiver_x receiver_y
set core_reset [nearest_copy $core_reset $receiver_x $receiver_y]
utl::info FLW 955 "eco1: core reset taken from [$core_reset getName]"

# The hclk reset in both polarities, from the gates that reset the release's
# top snapshot bit (NOR2 of its core-side QN and the active-high reset) and
# the read data (AND2 of the active-low reset and the next value).
set top_status [release_inst {u_cfg_sync.h_status\[395\]$_SDFF_PN0_}]
set top_status_core_qn [pin_net [release_inst {u_cfg_sync.status_core_q\[395\]$_SDFF_PN0_}] QN]
set gate [[net_driver [pin_net $top_status D]] getInst]
if {![string match NOR2* [[$gate getMaster] getName]]} { eco_error "h_status\[395\] D is not a NOR2" }
set h_reset ""
foreach pin {A B} {
  set net [pin_net $gate $pin]
  if {$net ne $top_status_core_qn} { set h_reset $net }
}
if {$h_reset eq ""} { eco_error "no hclk reset at h_status\[395\]" }

set rdata_flops {}
foreach bit {0 1 12 13 14 15} {
  lappend rdata_flops [release_inst "u_regs.hrdata\\\[$bit\\\]\$_SDFFE_PN0P_"]
}
set common ""
foreach flop [lrange $rdata_flops 2 end] {
  set gate [[net_driver [pin_net $flop D]] getInst]
  if {![string match AND2* [[$gate getMaster] getName]]} { eco_error "[$flop getName] D is not an AND2" }
  set inputs [list [pin_net $gate A] [pin_net $gate B]]
  if {$common eq ""} {
    set common $inputs
  } else {
    set common [lmap net $common { expr {$net in $inputs ? $net : [continue]} }]
  }
}
if {[llength $common] != 1} { eco_error "no single reset shared by the read data gates of bits 15:12" }
set h_rst_n [lindex $common 0]

# AHB inputs, each from the copy in its port's buffer chain nearest to the
# slave
lassign [pin_xy [$ready findITerm CLK]] slave_x slave_y
proc port_input {name x y} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { eco_error "no port $name" }
  return [nearest_copy [$bterm getNet] $x $y]
}

set inputs [dict create \
  in_valid_n [list [pin_net $rx_valid QN]] \
  in_last_n [list [pin_net $rx_last QN]] \
  in_first_n [list [pin_net $rx_first QN]] \
  in_dest_n [list [pin_net $rx_dest0 QN] [pin_net $rx_dest1 QN]] \
  core_reset [list $core_reset] \
  req_synced_n [list [pin_net $req_sync QN]] \
  ack_n [list [pin_net $ack QN]] \
  core_rst_q_n [list [pin_net $core_rst_q QN]] \
  h_reset [list $h_reset] \
  h_rst_n [list $h_rst_n] \
  hsel [list [port_input hsel $slave_x $slave_y]] \
  hready [list [port_input hready $slave_x $slave_y]] \
  htrans_1 [list [port_input {htrans[1]} $slave_x $slave_y]] \
  hwrite [list [port_input hwrite $slave_x $slave_y]] \
  ready_q_n [list [pin_net $ready QN]]]
dict set inputs data_clear_n [lmap p {0 1 2 3} {
  pin_net [release_inst "u_cfg_sync.data_clear\\\[$p\\\]\$_SDFF_PN0_"] QN
}]
dict set inputs hsize [lmap k {0 1 2} { port_input "hsize\[$k\]" $slave_x $slave_y }]
dict set inputs haddr [lmap k {0 1 2 3 4 5 6 7 8 9 10 11} { port_input "haddr\[$k\]" $slave_x $slave_y }]
dict set inputs rdata_id_d [list [pin_net [lindex $rdata_flops 0] D] [pin_net [lindex $rdata_flops 1] D]]
dict set inputs rdata_status_d [lmap flop [lrange $rdata_flops 2 end] { pin_net $flop D }]

# ECO logic
package require json
set channel [open $::env(VBE_ECO1_LOGIC_JSON)]
set netlist [json::json2dict [read $channel]]
close $channel
set module [dict get $netlist modules vbe_top_eco1_logic]

# bit numbers of the logic to nets of the database
set bit_nets [dict create]
set clock_bits [dict create]
set output_bits [dict create]
dict for {name port} [dict get $module ports] {
  set bits [dict get $port bits]
  if {$name in {core_clk core_load_clk h_load_clk}} {
    dict set clock_bits [lindex $bits 0] $name
  } elseif {[dict get $port direction] eq "input"} {
    if {![dict exists $inputs $name]} { eco_error "no release net for input $name" }
    set nets [dict get $inputs $name]
    if {[llength $nets] != [llength $bits]} { eco_error "input $name: [llength $bits] bits, [llength $nets] nets" }
    foreach bit $bits net $nets { dict set bit_nets $bit $net }
  } else {
    foreach bit $bits index [lsearch -all [lrepeat [llength $bits] x] x] {
      dict set output_bits $bit [list $name $index]
    }
  }
}

# register names as synthesis gives them to the patched RTL
proc register_name {name} {
  if {![regexp {^(row_beat|length_error|status_core|status_h)\[([0-9]+)\]} $name -> register bit]} {
    eco_error "no register name for flop $name"
  }
  switch $register {
    row_beat { return "u_rx.row_beat\\\[$bit\\\]\$_SDFFE_PN0P_" }
    length_error { return "u_rx.length_error\\\[$bit\\\]\$_SDFF_PN0_" }
    status_core { return "u_cfg_sync.status_core_q\\\[[expr {396 + $bit}]\\\]\$_SDFF_PN0_" }
    status_h { return "u_cfg_sync.h_status\\\[[expr {396 + $bit}]\\\]\$_SDFF_PN0_" }
  }
}

set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set new_insts {}
set new_flops [dict create]
set cell_count 0
dict for {name cell} [dict get $module cells] {
  set type [dict get $cell type]
  if {$type eq "DFFHQNx1_ASAP7_75t_L"} {
    set inst_name [register_name $name]
    set master $scan_flop
    dict set new_flops $inst_name [lindex [dict get $module cells $name connections CLK] 0]
  } else {
    set inst_name "eco1_logic_[incr cell_count]"
    set master [$db findMaster $type]
  }
  if {$master eq "NULL"} { eco_error "no master $type" }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} { eco_error "could not create $inst_name" }
  lappend new_insts $inst
  dict for {pin bits} [dict get $cell connections] {
    if {$pin eq "CLK" && [$master isSequential]} { continue }
    set bit [lindex $bits 0]
    if {$bit in {0 1 x}} { eco_error "$name/$pin is tied to $bit" }
    if {[dict exists $clock_bits $bit]} { eco_error "$name/$pin reads a clock" }
    if {![dict exists $bit_nets $bit]} {
      if {[dict exists $output_bits $bit]} {
        lassign [dict get $output_bits $bit] port index
        set net_name "eco1_${port}_$index"
      } else {
        set net_name "eco1_net_$bit"
      }
      set net [odb::dbNet_create $block $net_name]
      if {$net eq "NULL"} { eco_error "could not create net $net_name" }
      dict set bit_nets $bit $net
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_error "$type has no pin $pin" }
    if {[catch {$iterm connect [dict get $bit_nets $bit]} message]} {
      eco_error "$name/$pin to bit $bit ([dict get $bit_nets $bit]): $message"
    }
  }
}
utl::info FLW 950 "eco1: [llength $new_insts] cells of the ECO logic, [dict size $new_flops] of them flops"

# A release net that the ECO logic reads in several places gets one buffer,
# so that it gains one pin and keeps its wires but for one branch.
set input_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set wide_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set buffered 0
dict for {name nets} $inputs {
  foreach net [lsort -unique $nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    if {[llength $loads] < 2} { continue }
    incr buffered
    set inst [odb::dbInst_create $block [expr {[llength $loads] > 8 ? $wide_buffer : $input_buffer}] "eco1_input_$buffered"]
    set out [odb::dbNet_create $block "eco1_input_net_$buffered"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    lappend new_insts $inst
  }
}
utl::info FLW 956 "eco1: $buffered release nets read through a buffer of their own"

# outputs take over the read data flops' D inputs
dict for {bit entry} $output_bits {
  lassign $entry port index
  if {![dict exists $bit_nets $bit]} { eco_error "output $port\[$index\] has no driver in the ECO logic" }
  set flop [expr {$port eq "rdata_id_next" ? [lindex $rdata_flops $index] : [lindex $rdata_flops [expr {2 + $index}]]}]
  set d [$flop findITerm D]
  $d disconnect
  $d connect [dict get $bit_nets $bit]
}

# first places
# A cell starts at the mean of the release loads on its nets, the logic
# that it joins, or of the new cells beside it, found over a few passes. A
# net with no release load counts its driver. Pulled to the drivers, the
# address decode went to the AHB input buffers at the west edge, 250 um
# from the slave (run T18), and pulled to every pin of a net, to a long
# net's far loads (run T15).
set release_pins [dict create]
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set loads {}
    set drivers {}
    foreach other [$net getITerms] {
      if {![dict exists $release_insts [[$other getInst] getName]] || [[$other getInst] getPlacementStatus] eq "NONE"} { continue }
      if {[$other isOutputSignal]} { lappend drivers $other } else { lappend loads $other }
    }
    foreach other [expr {[llength $loads] > 0 ? $loads : $drivers}] {
      lassign [pin_xy $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  dict set release_pins [$inst getName] [list $xs $ys]
}
set places [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    lassign [dict get $release_pins [$inst getName]] xs ys
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $places $other_name]} {
          lassign [dict get $places $other_name] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} { eco_error "no place for [$inst getName]" }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Release cells are locked, so that legalizing moves only the new ones. A
# new cell keeps three sites free on each side. Abutting release cells, new
# cells took the last access point of a release pin (DRT-1231 on
# u_rx.skid_entries[440]/SE in run T15), and packed into the free sites of
# the receiver, they left 133 shorts and end-of-line markers on M2 around
# them after eight router passes (runs T15 and T16).
proc eco_legalize {release_insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $release_insts [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
      dpl::set_padding_inst $inst 3 3
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
eco_legalize $release_insts

# clocks
# The clock that reaches a pin, through buffers and inverters up to its
# port, and the gate on the way if there is one.
proc clock_source {net} {
  set gate ""
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gate]
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return [list "" $gate] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} { set gate [$inst getName] }
      set net [pin_net $inst CLK]
    } elseif {[regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
      set net [pin_net $inst A]
    } else {
      return [list "" $gate]
    }
  }
  return [list "" $gate]
}

# A register whose D comes from an input port, or whose output reaches an
# output port, through buffers and inverters alone.
proc port_register {inst} {
  foreach pin {D QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set frontier [list [$iterm getNet]]
    for {set step 0} {$step < 8 && [llength $frontier] > 0} {incr step} {
      set next {}
      foreach net $frontier {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        if {$pin eq "D"} {
          set driver [net_driver $net]
          if {$driver ne "" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
            lappend next [pin_net [$driver getInst] A]
          }
        } else {
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]]} {
              lappend next [pin_net [$load getInst] Y]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return 0
}

# Leaves of each clock: nets of the release tree that drive register clock
# pins. Leaves that clock a port register are left out, so that the ports'
# skew stays as released.
set leaf_kinds [dict create \
  core_clk [list core_clk ""] \
  core_load_clk [list core_clk {u_cfg_sync.u_core_gate.u_icg}] \
  h_load_clk [list hclk {u_cfg_sync.u_h_gate.u_icg}]]
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![dict exists $release_nets [$net getName]]} { continue }
  set sinks {}
  set port_leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { continue }
    if {[string match ICG* [[$inst getMaster] getName]]} { continue }
    if {![dict exists $release_insts [$inst getName]]} { continue }
    lappend sinks $iterm
    if {[port_register $inst]} { set port_leaf 1 }
  }
  if {[llength $sinks] == 0 || $port_leaf} { continue }
  set source [clock_source $net]
  dict for {kind wanted} $leaf_kinds {
    if {$source eq $wanted} { dict lappend leaves $kind [list $net $sinks] }
  }
}
dict for {kind wanted} $leaf_kinds {
  if {![dict exists $leaves $kind]} { eco_error "no leaf of $kind" }
  utl::info FLW 951 "eco1: [llength [dict get $leaves $kind]] leaves of $kind"
}

# Each new clock pin joins the leaf whose nearest sink is nearest to it, at
# most five new pins a leaf. Every leaf that gains a pin is routed again
# whole, so the new flops share as few leaves as their slew allows.
set leaf_added [dict create]
dict for {name bit} $new_flops {
  set inst [$block findInst $name]
  set kind [dict get $clock_bits $bit]
  set clock_pin [$inst findITerm CLK]
  lassign [pin_xy $clock_pin] x y
  set best ""
  set best_distance 0
  foreach entry [dict get $leaves $kind] {
    lassign $entry net sinks
    if {[dict exists $leaf_added [$net getName]] && [dict get $leaf_added [$net getName]] >= 5} { continue }
    foreach sink $sinks {
      lassign [pin_xy $sink] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { eco_error "no leaf for $name" }
  $clock_pin connect $best
  dict incr leaf_added [$best getName]
  puts [format "eco1: %s on %s (%s), %.1f um from its nearest sink" $name [$best getName] $kind \
    [expr {$best_distance / double($dbu)}]]
}

# scan
# The new flops join the top's own chains: the hclk snapshot chain 10, and
# the 28 core_clk flops chains 8 and 9, 14 each, so that the two stay within
# one flop of each other (4,440 and 4,439 in release 1.0). Each part is
# spliced in front of a chain flop and takes scan enable from a release
# scan flop's net. Every release net that gains or loses a pin is routed
# again whole, so within 15 um of the part the chain flop whose scan input
# net has the fewest pins is taken, and likewise the scan enable net.

# A chain's flops in order, from its scan_in port through buffers and
# inverters to each next scan input.
proc chain_members {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {1} {
    set found {}
    set frontier [list $net]
    set seen [dict create]
    while {[llength $frontier] > 0} {
      set next {}
      foreach current $frontier {
        if {[dict exists $seen [$current getName]]} { continue }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
          if {[$bterm getName] eq "scan_out\[$index\]"} { lappend found port }
        }
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} { continue }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
          } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend next [pin_net $inst Y]
          }
        }
      }
      set frontier $next
    }
    if {[llength $found] != 1} { eco_error "chain $index: [llength $found] next stops after [llength $members] flops" }
    set stop [lindex $found 0]
    if {$stop eq "port"} { return $members }
    lappend members $stop
    if {[llength $members] > 10000} { eco_error "chain $index does not reach scan_out\[$index\]" }
    set net [pin_net $stop QN]
  }
}
set chain_of [dict create]
foreach index {8 9 10} {
  set members [chain_members $index]
  foreach inst $members { dict set chain_of [$inst getName] $index }
  utl::info FLW 957 "eco1: chain $index holds [llength $members] flops in release 1.0"
}

proc new_members {new_flops patterns} {
  set members {}
  dict for {name bit} $new_flops {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend members [[ord::get_db_block] findInst $name] }
    }
  }
  return [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
}
set receiver [new_members $new_flops {u_rx.row_beat* u_rx.length_error*}]
set core_snapshot [new_members $new_flops {u_cfg_sync.status_core_q*}]
set hclk_snapshot [new_members $new_flops {u_cfg_sync.h_status*}]
if {[llength $receiver] != 24 || [llength $core_snapshot] != 4 || [llength $hclk_snapshot] != 4} {
  eco_error "new flops: [llength $receiver] in the receiver, [llength $core_snapshot] and [llength $hclk_snapshot] in the snapshots"
}
# the receiver's west half and the core snapshot's west pair on chain 8
set parts [list \
  receiver_west 8 [lrange $receiver 0 11] \
  receiver_east 9 [lrange $receiver 12 end] \
  core_snapshot_west 8 [lrange $core_snapshot 0 1] \
  core_snapshot_east 9 [lrange $core_snapshot 2 end] \
  hclk_snapshot 10 $hclk_snapshot]

foreach {part chain members} $parts {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set next ""
  set best_distance 0
  set best_pins 0
  set scan_enable ""
  set enable_pins 0
  set reach [expr {15 * $dbu}]
  dict for {name index} $chain_of {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance <= $reach} {
      set enable [pin_net $inst SE]
      set pins [llength [$enable getITerms]]
      if {$scan_enable eq "" || $pins < $enable_pins} {
        set scan_enable $enable
        set enable_pins $pins
      }
    }
    if {$index != $chain} { continue }
    set pins [llength [[pin_net $inst SI] getITerms]]
    if {$next eq "" ||
        ($distance <= $reach && ($best_distance > $reach || $pins < $best_pins || ($pins == $best_pins && $distance < $best_distance))) ||
        ($distance > $reach && $best_distance > $reach && $distance < $best_distance)} {
      set next $inst
      set best_distance $distance
      set best_pins $pins
    }
  }
  if {$next eq ""} { eco_error "no flop of chain $chain" }
  if {$scan_enable eq ""} { set scan_enable [pin_net $next SE] }
  # the part in a nearest-neighbour order, ending next to the chain flop
  set order {}
  set left $members
  lassign [$next getLocation] px py
  while {[llength $left] > 0} {
    set pick 0
    set pick_distance -1
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [[lindex $left $i] getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$pick_distance < 0 || $distance < $pick_distance} {
        set pick $i
        set pick_distance $distance
      }
    }
    set inst [lindex $left $pick]
    set order [linsert $order 0 $inst]
    set left [lreplace $left $pick $pick]
    lassign [$inst getLocation] px py
  }
  set scan_in [[$next findITerm SI] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect $scan_enable
    set scan_in [pin_net $inst QN]
  }
  set next_si [$next findITerm SI]
  $next_si disconnect
  $next_si connect $scan_in
  puts [format "eco1: scan part %s, %d flops into chain %d in front of %s (%.1f um from their centre), scan enable from %s (%d pins)" \
    $part [llength $order] $chain [$next getName] [expr {$best_distance / double($dbu)}] [$scan_enable getName] $enable_pins]
}
foreach index {8 9 10} {
  utl::info FLW 958 "eco1: chain $index holds [llength [chain_members $index]] flops with ECO 1"
}

# supplies of the new cells
global_connect

# The constraints are read once the new cells are in, so that their
# wildcards take the new snapshot flops, and the port budgets follow the
# clock arrivals with the new sinks on their leaves.
set ::clock_tree_built 1
read_sdc $::env(VBE_ECO1_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repairs touch the ECO's nets alone: every release cell keeps its master,
# and setup and hold repair keep off every release net.
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $release_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
repair_design -verbose
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $release_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_timing -setup -setup_margin $::env(VBE_ECO_SETUP_MARGIN) -verbose
# Hold buffers go on new nets in front of release pins too (a spliced scan
# input), so the release cells are free here. Hold repair only inserts
# buffers, and any release cell that changed would stop the script below.
foreach inst $held_insts { $inst setDoNotTouch 0 }
repair_timing -hold -hold_margin $::env(VBE_ECO_HOLD_MARGIN) -verbose
foreach net $held_nets { $net setDoNotTouch 0 }
eco_legalize $release_insts
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# fillers that no new cell covers go back
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $release_insts [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set covered {}
foreach filler $fillers {
  lassign $filler name master_name orient x0 y0 x1 y1
  set hit 0
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      set hit 1
      break
    }
  }
  if {$hit} {
    lappend covered $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} { eco_error "could not put filler $name back" }
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  incr restored
}
utl::info FLW 952 "eco1: $restored fillers put back, [llength $covered] covered by new cells"
set channel [open $::env(RESULTS_DIR)/eco1_fillers_covered.txt w]
foreach name $covered { puts $channel $name }
close $channel

# nets to route again
set touched [dict create]
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_insts $name]} {
    if {[dict get $release_insts $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      eco_error "release cell $name moved or changed"
    }
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [lsearch -exact $covered $name] < 0} { continue }
  lappend changed_insts $name
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
  if {![dict exists $release_nets [$net getName]] || [dict get $release_nets [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 953 "eco1: [llength $changed_insts] new cells, [dict size $touched] nets to route again"

global_route -end_incremental

set unwired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wired_before $name] && [$net getWire] eq "NULL" && ![dict exists $touched $name]} {
    dict set touched $name $net
    incr unwired
  }
}
utl::info FLW 954 "eco1: $unwired more nets lost their wires in the incremental global route"

set channel [open $::env(RESULTS_DIR)/6_0_eco_changes.txt w]
foreach name [dict keys $touched] { puts $channel "net $name" }
foreach name $changed_insts { puts $channel "inst $name" }
close $channel
write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
