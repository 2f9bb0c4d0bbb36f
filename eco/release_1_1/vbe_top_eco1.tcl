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

# AHB inputs, each from the first copy in its port's buffer chain, the one
# nearest to the port: every AHB input enters at the west edge, and only
# some reach the slave in the centre. From the copies nearest to the slave,
# the decode took some bits in the centre and some at the west edge, and its
# cells strung out between the two (run T21's first edit).
lassign [pin_xy [$ready findITerm CLK]] slave_x slave_y
proc port_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { eco_error "no port $name" }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [$bterm getNet]
  set best ""
  set best_distance -1
  foreach net [buffer_tree $root] {
    if {$net eq $root} { continue }
    set driver [net_driver $net]
    if {$driver eq ""} { continue }
    lassign [pin_xy $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { eco_error "port $name has no input buffer" }
  return $best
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
  hsel [list [port_input hsel]] \
  hready [list [port_input hready]] \
  htrans_1 [list [port_input {htrans[1]}]] \
  hwrite [list [port_input hwrite]] \
  ready_q_n [list [pin_net $ready QN]]]
dict set inputs data_clear_n [lmap p {0 1 2 3} {
  pin_net [release_inst "u_cfg_sync.data_clear\\\[$p\\\]\$_SDFF_PN0_"] QN
}]
dict set inputs hsize [lmap k {0 1 2} { port_input "hsize\[$k\]" }]
dict set inputs haddr [lmap k {0 1 2 3 4 5 6 7 8 9 10 11} { port_input "haddr\[$k\]" }]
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
set decode_count 0
set decode_names [dict create]
dict for {name cell} [dict get $module cells] {
  set type [dict get $cell type]
  if {$type eq "DFFHQNx1_ASAP7_75t_L"} {
    set inst_name [register_name $name]
    set master $scan_flop
    dict set new_flops $inst_name [lindex [dict get $module cells $name connections CLK] 0]
  } elseif {[string match {*u_decode.*} $name]} {
    set inst_name "eco1_decode_[incr decode_count]"
    set master [$db findMaster $type]
    dict set decode_names $inst_name 1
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
utl::info FLW 950 "eco1: [llength $new_insts] cells of the ECO logic, [dict size $new_flops] of them flops, $decode_count in the address decode"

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
    foreach iterm $loads {
      if {[dict exists $decode_names [[$iterm getInst] getName]]} { dict set decode_names [$inst getName] 1 }
    }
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
# that it joins, or of the new cells of its own group beside it, found over
# a few passes. A net with no release load counts its driver. Pulled to
# every pin of a net, cells went to a long net's far loads (run T15).
# The groups are the address decode with its input buffers, which reads
# AHB inputs that reach the slave only from their input buffers at the west
# edge, and the rest. The decode sits beside the release's own first decode
# there, and its two selects run to the slave in the centre on wires that
# the repairs below buffer. Placed between the two, the decode hung 357 um
# branches on the input buffers (run T20, 599 ps short of setup).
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
        if {[dict exists $decode_names $other_name] != [dict exists $decode_names [$inst getName]]} { continue }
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
set port_leaves [dict create]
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
  if {$port_leaf} { dict set port_leaves [$net getName] 1 }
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

# The receiver's 24 core_clk flops get a leaf of their own: a copy of the
# release leaf buffer nearest to them, on that buffer's input net, at their
# centre. Joined to the release leaves nearby, five new pins 8 to 15 um
# from one leaf's sinks took it from 37.6 to 71.8 ps of slew at TT (run
# T20; limit 60). A parent net whose leaves clock a port register is passed over, so
# that the ports' skew stays as released.
set receiver_flops {}
dict for {name bit} $new_flops {
  if {[dict get $clock_bits $bit] eq "core_clk"} { lappend receiver_flops [$block findInst $name] }
}
set xs {}
set ys {}
foreach inst $receiver_flops {
  lassign [pin_xy [$inst findITerm CLK]] x y
  lappend xs $x
  lappend ys $y
}
set rx_cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set rx_cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
set sibling ""
set sibling_distance 0
foreach entry [dict get $leaves core_clk] {
  lassign $entry net sinks
  set driver [net_driver $net]
  if {$driver eq ""} { continue }
  set driver_inst [$driver getInst]
  if {![regexp {^(BUF|CLKBUF)} [[$driver_inst getMaster] getName]]} { continue }
  set parent [pin_net $driver_inst A]
  set clean 1
  foreach load [$parent getITerms] {
    if {![$load isInputSignal]} { continue }
    set out [[$load getInst] findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [dict exists $port_leaves [[$out getNet] getName]]} { set clean 0 }
  }
  if {!$clean} { continue }
  lassign [pin_xy $driver] dx dy
  set distance [expr {abs($dx - $rx_cx) + abs($dy - $rx_cy)}]
  if {$sibling eq "" || $distance < $sibling_distance} {
    set sibling $driver_inst
    set sibling_distance $distance
  }
}
if {$sibling eq ""} { eco_error "no leaf buffer to copy for the receiver's flops" }
set leaf_buffer [odb::dbInst_create $block [$sibling getMaster] eco1_clkbuf_receiver]
set leaf_net [odb::dbNet_create $block eco1_clknet_receiver]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm A] connect [pin_net $sibling A]
[$leaf_buffer findITerm Y] connect $leaf_net
set leaf_master_box [[$sibling getMaster] getWidth]
$leaf_buffer setLocation [expr {$rx_cx - $leaf_master_box / 2}] $rx_cy
$leaf_buffer setPlacementStatus PLACED
lappend new_insts $leaf_buffer
foreach inst $receiver_flops { [$inst findITerm CLK] connect $leaf_net }
puts [format "eco1: %d receiver flops on eco1_clkbuf_receiver (%s), a copy of %s on %s, %.1f um from their centre" \
  [llength $receiver_flops] [[$sibling getMaster] getName] [$sibling getName] [[pin_net $sibling A] getName] \
  [expr {$sibling_distance / double($dbu)}]]

# Each snapshot flop joins the leaf of its gated clock whose nearest sink
# is nearest to it, at most five new pins a leaf. Every leaf that gains a
# pin is routed again whole, so the new flops share as few leaves as their
# slew allows.
set leaf_added [dict create]
dict for {name bit} $new_flops {
  set inst [$block findInst $name]
  set kind [dict get $clock_bits $bit]
  if {$kind eq "core_clk"} { continue }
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
# the core_clk flops chains 8 and 9 (4,440 and 4,439 flops in release 1.0),
# 14 each, so that the two stay within one flop of each other as the scan
# shift check wants (run T18 put all 28 into chain 9 and failed it). The
# core_clk flops come in four parts, the receiver's west and east halves
# and the core snapshot's west and east pairs; each chain takes one half
# and one pair, whichever way is nearest. Each part is spliced in front of
# a chain flop and takes scan enable from a release scan flop's net. Every
# release net that gains or loses a pin is routed again whole, so within
# 15 um of the part the chain flop whose scan input net has the fewest pins
# is taken, and likewise the scan enable net. Chain 8 has no flop within
# 15 um of the new flops, so a part 83 um from its chain flop took that
# flop's scan input net, and its driver over the slew limit (run T20):
# where no chain flop is in reach, the part's first scan input is taken
# through a buffer of its own at the chain flop, so that the release net
# keeps its length, and its last flop drives a buffer beside it.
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
set chain_length [dict create]
foreach index {8 9 10} {
  set members [chain_members $index]
  foreach inst $members { dict set chain_of [$inst getName] $index }
  dict set chain_length $index [llength $members]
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
set reach [expr {15 * $dbu}]
set scan_buffers 0

# The chain flop in front of which a part goes: within reach, the one
# whose scan input net has the fewest pins, then the nearest; else the
# nearest.
proc splice_point {chain_of chain cx cy reach} {
  set block [ord::get_db_block]
  set next ""
  set best_distance 0
  set best_pins 0
  dict for {name index} $chain_of {
    if {$index != $chain} { continue }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    set pins [llength [[pin_net $inst SI] getITerms]]
    if {$next eq "" ||
        ($distance <= $reach && ($best_distance > $reach || $pins < $best_pins || ($pins == $best_pins && $distance < $best_distance))) ||
        ($distance > $reach && $best_distance > $reach && $distance < $best_distance)} {
      set next $inst
      set best_distance $distance
      set best_pins $pins
    }
  }
  return [list $next $best_distance]
}
proc centre {members} {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Chains 8 and 9 each take one receiver half and one core snapshot pair,
# whichever of the four ways puts the parts nearest to their chain flops.
set core_parts [dict create \
  receiver_west [lrange $receiver 0 11] \
  receiver_east [lrange $receiver 12 end] \
  core_snapshot_west [lrange $core_snapshot 0 1] \
  core_snapshot_east [lrange $core_snapshot 2 end]]
set splice_distance [dict create]
dict for {part members} $core_parts {
  lassign [centre $members] cx cy
  foreach chain {8 9} {
    dict set splice_distance $part $chain [lindex [splice_point $chain_of $chain $cx $cy $reach] 1]
  }
}
set best_cost -1
foreach rx {receiver_west receiver_east} {
  foreach snapshot {core_snapshot_west core_snapshot_east} {
    set cost 0
    dict for {part members} $core_parts {
      set chain [expr {$part in [list $rx $snapshot] ? 8 : 9}]
      set cost [expr {$cost + [dict get $splice_distance $part $chain]}]
    }
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set chain8 [list $rx $snapshot]
    }
  }
}
set parts {}
dict for {part members} $core_parts {
  lappend parts $part [expr {$part in $chain8 ? 8 : 9}] $members
}
lappend parts hclk_snapshot 10 $hclk_snapshot

foreach {part chain members} $parts {
  lassign [centre $members] cx cy
  lassign [splice_point $chain_of $chain $cx $cy $reach] next best_distance
  if {$next eq ""} { eco_error "no chain flop for $part" }
  dict incr chain_length $chain [llength $members]
  set scan_enable ""
  set enable_pins 0
  dict for {name index} $chain_of {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {abs($x - $cx) + abs($y - $cy) > $reach} { continue }
    set enable [pin_net $inst SE]
    set pins [llength [$enable getITerms]]
    if {$scan_enable eq "" || $pins < $enable_pins} {
      set scan_enable $enable
      set enable_pins $pins
    }
  }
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
  set through ""
  if {$best_distance > $reach} {
    set buffer [odb::dbInst_create $block $input_buffer "eco1_scan_buffer_[incr scan_buffers]"]
    set buffered_net [odb::dbNet_create $block "eco1_scan_net_$scan_buffers"]
    [$buffer findITerm A] connect $scan_in
    [$buffer findITerm Y] connect $buffered_net
    $buffer setLocation {*}[$next getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    set scan_in $buffered_net
    set through ", through [$buffer getName]"
  }
  foreach inst $order {
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect $scan_enable
    set scan_in [pin_net $inst QN]
  }
  # and the way back through a buffer beside the part's last flop, so that
  # its QN drives no long wire (run T21: 0.351 ns of slew at SS on the QN
  # of u_cfg_sync.status_core_q[399], 96 um from its chain flop)
  if {$best_distance > $reach} {
    set buffer [odb::dbInst_create $block $input_buffer "eco1_scan_buffer_[incr scan_buffers]"]
    set buffered_net [odb::dbNet_create $block "eco1_scan_net_$scan_buffers"]
    [$buffer findITerm A] connect $scan_in
    [$buffer findITerm Y] connect $buffered_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    set scan_in $buffered_net
    append through " and [$buffer getName]"
  }
  set next_si [$next findITerm SI]
  $next_si disconnect
  $next_si connect $scan_in
  puts [format "eco1: scan part %s, %d flops into chain %d in front of %s (%.1f um from their centre%s), scan enable from %s (%d pins)" \
    $part [llength $order] $chain [$next getName] [expr {$best_distance / double($dbu)}] $through [$scan_enable getName] $enable_pins]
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

# Parasitics for the repairs: the release's own extraction for every
# release net whose pins are as released, and placement estimates for the
# new nets and for the release nets that gained or lost a pin. Timed with
# the extraction alone, the new nets had no wires, so the repairs saw none
# of their slew or delay (run T20).
proc spef_name {name} { string map {\\ {}} $name }
proc eco_parasitics {release_nets} {
  set block [ord::get_db_block]
  set drop [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {[dict exists $release_nets $name] && [dict get $release_nets $name] ne [net_pins $net]} {
      dict set drop [spef_name $name] 1
    }
  }
  set in [open $::env(VBE_ECO_SPEF)]
  set path $::env(RESULTS_DIR)/eco1_edit.spef
  set out [open $path w]
  set names [dict create]
  set section ""
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} { set section map }
    if {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> index name]} {
      dict set names $index [spef_name $name]
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> key]} {
      set section nets
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [spef_name $key]}]
      set skip [dict exists $drop $name]
      if {$skip} { incr dropped }
    }
    if {!$skip} { puts $out $line }
    if {$skip && [string match {\*END*} $line]} { set skip 0 }
  }
  close $in
  close $out
  if {$dropped != [dict size $drop]} {
    utl::warn FLW 960 "eco1: [dict size $drop] release nets changed, only $dropped of them found in the extraction"
  }
  estimate_parasitics -placement
  foreach scene [sta::scenes] {
    read_spef -corner $scene $path
  }
  utl::info FLW 959 "eco1: $dropped changed release nets and the new nets estimated from placement"
}

# Repairs touch the ECO's nets alone: every release cell keeps its master,
# and no repair buffers a release net. Free to, repair_design hung 6 to 10
# repeaters on each of the release's AHB input nets, which the estimate
# timed over the slew limit along their routes (run T21's first edit).
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $release_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $release_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
eco_parasitics $release_nets
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The delay cells (HB*) serve hold repair alone, as in release 1.0's ECO
# rounds: they make poor repeaters.
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
# A margin of 20% on slew and load: the placement estimate read the
# routed slew of a long new net 12% low (run T21, 0.351 against 0.32 ns).
repair_design -slew_margin 20 -cap_margin 20 -verbose
eco_legalize $release_insts
eco_parasitics $release_nets
repair_timing -setup -setup_margin $::env(VBE_ECO_SETUP_MARGIN) -verbose
eco_legalize $release_insts
eco_parasitics $release_nets
# Hold buffers go on new nets in front of release pins too (a spliced scan
# input), so the release cells are free here. Hold repair only inserts
# buffers, and any release cell that changed would stop the script below.
foreach inst $held_insts { $inst setDoNotTouch 0 }
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(VBE_ECO_HOLD_MARGIN) -verbose

# Hold repair stops at the release's own endpoints below the margin, whose
# nets it may not touch, and then leaves the ECO's own (RSZ-0064 with no
# buffer in run T21's edit: -24.8 ps at a spliced scan input). Each
# endpoint below the margin on a new net or a new cell gets delay cells at
# its pin, one at a time while setup keeps 100 ps; the release's own
# endpoints stay as released and are listed.
proc eco_hold_mend {release_nets margin_ps} {
  set delay_cell HB4xp67_ASAP7_75t_R
  set inserted 0
  set left [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    set mended 0
    # A path end is gone once a buffer goes in, so the ends are read first.
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_ps] {
      lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    foreach end $ends {
      lassign $end pin slack
      set name [get_full_name $pin]
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set iterm [sta::sta_to_db_pin $pin]
      set new_pin [expr {$iterm ne "NULL" && ![dict exists $::release_insts [[$iterm getInst] getName]]}]
      if {$net eq "NULL" || ([dict exists $release_nets [$net getName]] && !$new_pin)} {
        dict set left $name [format "%.1f ps, release net" $slack]
        continue
      }
      set setup [find_timing_paths -path_delay max -to $pin]
      set setup_slack [expr {[llength $setup] > 0 ? [get_property [lindex $setup 0] slack] : 1e6}]
      if {$setup_slack < 100} {
        dict set left $name [format "%.1f ps, setup %.1f ps" $slack $setup_slack]
        continue
      }
      lassign [pin_xy $iterm] x y
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco1_hold_ -net_name eco1_hold_net_
      dict unset left $name
      incr mended
      incr inserted
    }
    if {$mended == 0} { break }
  }
  utl::info FLW 961 "eco1: $inserted delay cells at the ECO's hold endpoints"
  dict for {name text} $left { puts "eco1: hold endpoint below the margin, not mended: $name ($text)" }
}
eco_legalize $release_insts
eco_parasitics $release_nets
eco_hold_mend $release_nets $::env(VBE_ECO_HOLD_MARGIN)
foreach net $held_nets { $net setDoNotTouch 0 }
eco_legalize $release_insts
eco_parasitics $release_nets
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
set masters [dict create]
foreach name $changed_insts {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  regsub {_?[0-9]+$} $name {} kind
  regsub {^(u_rx|u_cfg_sync)\..*} $kind {flop} kind
  dict incr masters "$kind [[$inst getMaster] getName]"
}
dict for {key count} $masters { puts "eco1: new cells $key: $count" }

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
