# Placement estimate of the top's netlist and parasitics, for flat timing before the top is routed

foreach lib $::env(TOP_LIBERTY) { read_liberty $lib }
read_db $::env(TOP_ODB)

# Taps and other physical cells have no timing view, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(TOP_VERILOG)

# wires as the flow estimates them
source [file dirname [file normalize [info script]]]/../flow/common/wire_rc.tcl
estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
