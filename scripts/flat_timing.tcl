# Flat timing of vbe_top and its four partitions, one mode and corner a session (sta)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set skew_limit 100.0
set failed 0

proc result {passed target text} {
    global mode corner failed
    set word [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} { set failed 1 }
    set line "$word flat $target $mode $corner: $text"
    if {$::env(FLAT_ESTIMATE)} { append line " (NOT SIGN-OFF: top parasitics estimated)" }
    puts $line
    set channel [open $::report a]
    puts $channel $line
    close $channel
}

proc give_up {text} {
    result 0 session $text
    exit 1
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Flat timing of vbe_top, $mode mode, $corner corner"
if {$::env(FLAT_ESTIMATE)} {
    puts $channel "NOT SIGN-OFF: the top's parasitics are estimated from placement"
}
close $channel

# inputs
foreach name {FLAT_TOP_VERILOG FLAT_PART_VERILOG FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_SDC} {
    if {![file readable $::env($name)]} { give_up "$name: cannot read '$::env($name)'" }
}
foreach lib $::env(FLAT_LIBERTY) {
    if {![file readable $lib]} { give_up "cannot read Liberty '$lib'" }
}

# design
suppress_msg 1212
foreach lib $::env(FLAT_LIBERTY) { read_liberty $lib }
read_verilog $::env(FLAT_TOP_VERILOG)
read_verilog $::env(FLAT_PART_VERILOG)
if {![link_design vbe_top]} { give_up "link_design vbe_top failed" }

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne "vbe_part"} { give_up "$instance is no instance of vbe_part" }
}

# A cell that Liberty lacks is linked as an empty box and would drop its paths silently.
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == 0"]
set boxes 0
foreach instance $leaves {
    if {[$instance liberty_cell] eq "NULL"} { incr boxes }
}
if {$boxes} { give_up "$boxes leaf cells have no Liberty view" }

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
}

# constraints
# sdc.tcl places the port budgets at the mean clock arrival only once it
# sees a built tree. The flow's VBE_SCAN_FREE would leave the test controls
# free, which no sign-off mode does.
unset -nocomplain ::env(VBE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# annotation
# Drivers that nothing loads (clock tree dummy loads, unused SRAM outputs)
# have no SPEF net, so only loaded drivers count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ +(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        give_up "cannot find the unannotated driver '$name'"
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
result [expr {![llength $missing]}] parasitics "[llength $missing] loaded drivers without parasitics (limit 0)"
if {[llength $missing]} {
    set channel [open $report a]
    puts $channel "unannotated: [lrange $missing 0 19]"
    close $channel
}

# setup and hold
foreach {target side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {abs($worst) > 1e20} {
        result 0 $target "no constrained path"
        continue
    }
    result [expr {$worst >= 0}] $target [format "WNS %.1f ps, TNS %.1f ps (limit 0)" $worst $total]
}

# worst paths
foreach {title side} {setup max hold min} {
    set channel [open $report a]
    puts $channel "\nWorst $title paths"
    close $channel
    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] 0 2]
    sta::redirect_file_append_begin $report
    sta::report_path_ends $ends
    sta::redirect_file_end
}

# core clock skew
# The skew target is for the functional clock, so a shift session ends here.
if {$mode ne "func"} { exit $failed }

# Each register's arrival is taken midway between early and late, since the
# 5% derate at either side is counted by setup and hold already. SRAMs are
# clocked from the register tree's leaves but are listed apart, and clock
# gates are nodes of the tree, not sinks.
set sinks {}
set sram_sinks {}
set unclocked {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set cell [[$pin instance] liberty_cell]
    if {[string match ICG* [$cell name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || ![string match "*core_clk ^ (clock prop)*" [$path tag]]} break
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    if {[llength $times] != 2} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set arrival [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    set name [get_full_name $pin]
    if {[get_property $cell is_memory]} {
        lappend sram_sinks [list $arrival $name]
    } else {
        lappend sinks [list $arrival $name]
    }
}

if {[llength $unclocked]} {
    result 0 skew "[llength $unclocked] register clock pins see no propagated rising core_clk, first [lindex $unclocked 0]"
} elseif {![llength $sinks]} {
    result 0 skew "no register clock pin on core_clk"
} else {
    set sinks [lsort -real -index 0 $sinks]
    lassign [lindex $sinks 0] earliest earliest_pin
    lassign [lindex $sinks end] latest latest_pin
    set sum 0.0
    foreach sink $sinks { set sum [expr {$sum + [lindex $sink 0]}] }
    set mean [expr {$sum / [llength $sinks]}]
    set skew [expr {$latest - $earliest}]
    result [expr {$skew <= $skew_limit}] skew [format \
        "core_clk skew %.1f ps over %d registers (limit %.0f), arrivals %.1f to %.1f ps, mean %.1f ps (%+.1f / %+.1f)" \
        $skew [llength $sinks] $skew_limit $earliest $latest $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]

    # arrivals by level
    set channel [open $report a]
    puts $channel "\ncore_clk arrival at register clock pins (ps, midway between early and late)"
    puts $channel [format "  %-8s %8s %8s %8s %8s" level count earliest latest mean]
    foreach level [list top {*}$partitions] {
        set times {}
        foreach sink $sinks {
            set prefix [lindex [split [lindex $sink 1] /] 0]
            if {($level eq "top" && $prefix ni $partitions) || $prefix eq $level} { lappend times [lindex $sink 0] }
        }
        if {![llength $times]} {
            puts $channel [format "  %-8s %8d" $level 0]
            continue
        }
        puts $channel [format "  %-8s %8d %8.1f %8.1f %8.1f" $level [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    puts $channel "  earliest $earliest_pin"
    puts $channel "  latest   $latest_pin"

    # SRAM clock pins, for information
    puts $channel "\ncore_clk arrival at SRAM clock pins (ps, not part of the skew)"
    foreach sink [lsort -real -index 0 $sram_sinks] {
        lassign $sink arrival name
        puts $channel [format "  %8.1f  %+7.1f  %s" $arrival [expr {$arrival - $mean}] $name]
    }
    close $channel
}

exit $failed
