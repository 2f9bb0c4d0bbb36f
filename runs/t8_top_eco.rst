T8: first ECO on the routed top (T7), stopped at sign-off's electrical check
============================================================================

Flow code: the ECO scripts of commit c8e1e9b without its list of cells not
to use, which this run's result led to. 8 threads.

The ECO stage that P10 brought to a clean route was made a stage of both
levels (flow/common/eco.tcl and eco_route.tcl; ``make top-eco``) and run
on T7's final database, timed with T7's extraction at the slow, typical
and fast corners and P10's views, 8 threads.

What T7 left, read on its extraction
------------------------------------

A session on T7's final database gave sign-off's figures (setup -31.6 ps,
hold -15.6 ps). The worst setup path into ``u_out1`` runs from
``gen_lane[3].u_gather.write_ptr[0]`` through a select tree (a BUFx2 with
8 loads and 83.5 ps of slew, a BUFx8 with 49, a BUFx24 with 64) to an
AND3x1 of 89.8 ps and an AOI21x1 at the SRAM's ``wd_in[31]``: the data
path loses the setup room, while the SRAM's write inputs keep 30.8 ps of
hold at the fast corner and 57.7 ps at typical. Repair of the data path
was therefore chosen over a later clock for the SRAM, which would take
that hold room. The scan link ``gen_lane[3].u_dist.next_index[1]`` QN to
``word_entries[374]`` SI is a direct wire of 3.9 ps whose capture clock
comes 120 ps after its launch at SS. The 7 slow clock pins are the
``write_data`` registers of ``gen_lane[2].u_gather`` at x = 550 um on one
leaf whose BUFx12 stands at x = 595 um.

Edits
-----

The clock buffer went in before the repairs (VBE_ECO_CLOCK_FIRST = 1), so
that setup and hold repair saw the later clock of its registers::

    eco: clock net clknet_4_12__leaf_gen_lane\[2\].u_gather.hold_clk, 7 loads, 74.2 ps at the slow corner, buffered at (553.6, 77.7)
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.             (slew, 5% margin)
    [INFO RSZ-0051] Resized 151 instances: 5 up, 0 up match, 0 down, 146 VT
    [INFO RSZ-0043] Swapped pins on 2 instances.
    [INFO RSZ-0049] Cloned 3 instances.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    worst slack max 5.1                                        (estimate, 5 ps setup margin)
    worst slack min 4.5                                        (estimate, 4 ps hold margin)
    [INFO FLW-0930] eco: 55 nets to route again; 141 cells swapped in place keep their wires
    [INFO FLW-0936] eco: non-default rule taken off 636 nets before detailed route

Cells swapped for a master of the same footprint (the threshold-voltage
swaps) were meant to keep their wires, and nets whose pins changed without
a change of cell (the pin swaps) are routed again.

Correction (run T12): the swaps did not keep their wires. The incremental
global route, started before the repairs, takes the wires off every net of
a resized cell, footprint-equal swaps included, and the detailed route then
routed those nets again with the rest (every net without wires is routed).
T9's edited database held 342 nets without wires where the stage had
listed 43, T10's 32 where it had listed 28; both routed clean, and their
extraction and sign-off ran on the routed result, so their figures stand.
The log line above counts swaps, not kept wires; the stage now lists those
nets too (``FLW-0940``).

Detailed route: 864, 26, 24 and 0 markers in four passes, 24.8 minutes,
23.6 GB peak; ``eco: 0 router markers``. The final report and the GDS
merged with P10's followed.

Sign-off (--record): SIGNOFF FAIL, 26 passed
--------------------------------------------

Slack and clocks passed and failed only on their pending rows, which no
longer had a miss under them; ir, drc, lvs, routing, power, gatesim,
equiv, rtl, mutants and levels passed. Electrical failed::

    fail capacitance/func/SS: 2 pins over; worst wire13537/Y 30.15 fF (at most 23.04), wire13538/Y 26.1 fF (at most 23.04)
    fail slew/func/TT: 4 pins over; worst wire6261/A 0.5224 ns (at most 0.32), wire13537/Y 0.4545 ns (at most 0.32)

``wire13537`` and ``wire13538`` are the two slew repeaters of the ECO's
own repair, and both are HB1xp67, a delay cell: the ECO session had not
set the flow's list of cells not to use (it also cloned a NOR2xp67, which
the list bars), and the slew repair timed the nets that it created without
parasitics, so it took the weakest buffer. The fix (runs P11 and T9): the
ECO sets the flow's list, as every flow stage does, and bars the delay
cells from the slew and setup repairs, leaving them to hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
     - T8
   * - Setup WNS, func, SS
     - -31.6 ps (71 endpoints at u_out1)
     - +2.5 ps (u_out1 addr_in[4])
   * - Hold WNS, SS / TT / FF, func and shift
     - -15.6 / -11.5 / -11.3 ps
     - +9.1 / +6.4 / +3.5 ps
   * - Clock slew at TT (limit 60 ps)
     - 70.1 ps on 7 pins
     - 48.4 ps, 0 of 9,555 over
   * - Port skew, core_clk, SS (limit 42.1 ps)
     - 41.4 ps
     - 41.1 ps
   * - Static IR, VDD / VSS (limit 1.8%)
     - 0.884% / 0.694%
     - 0.884% / 0.694%
   * - Electrical
     - pass
     - 2 capacitance and 4 slew pins over (the ECO's HB1xp67 repeaters)
   * - Power
     - 268.54 mW
     - 268.56 mW

Flat timing on T8 with P10 inside (make flat-timing) passed every item:
setup +1.9 ps (SS), hold +8.8 ps (SS) and +1.1 ps (FF) in func, +25.7 and
+4.1 ps in shift, skew 89.1 ps (SS) and 64.9 ps (FF) over 50,226
registers.
