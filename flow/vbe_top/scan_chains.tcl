# Scan chains of the top, after global placement

# The top's own flops form chains 8 and 9 (core_clk) and 10 (hclk).
source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl

# partition chains
# Chain 2p+k runs from scan_in[2p+k] through chain k of partition p to
# scan_out[2p+k]. The RTL ties the partitions' scan inputs and leaves their
# scan outputs open, so the ports are joined here.
set block [ord::get_db_block]
foreach p {0 1 2 3} {
  set part [$block findInst u_part$p]
  if {$part eq "NULL"} {
    error "no partition u_part$p"
  }
  foreach k {0 1} {
    set index [expr {2 * $p + $k}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set part_in [$part findITerm "scan_in\[$k\]"]
    set part_out [$part findITerm "scan_out\[$k\]"]

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $in_net
    }
    set tie [$part_in getNet]
    $part_in disconnect
    $part_in connect $in_net
    remove_dangling $tie

    set out_net [$part_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "u_part${p}_scan_out_$k"]
      $part_out connect $out_net
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $out_net
    remove_dangling $old
    utl::info FLW 903 "Scan chain $index through u_part$p chain $k."
  }
}

# scan port buffers
# Port buffering runs before the chains reach the scan ports, so each scan
# port gets its buffer here, at its pin. Repair then buffers the long nets
# behind it.
set core [$block getCoreArea]
set row_height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index]} continue
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_${direction}_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_${direction}_buffered_$index"]
  if {$direction eq "in"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
  } else {
    $bterm disconnect
    $bterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered

  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 4 * $row_height)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4 * $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# supply pins of the new buffers
global_connect
