T15 to T20: ECO 1 on the released top
=====================================

Flow code: the commit of this record (``eco/vbe_top_eco1.tcl``,
``eco/vbe_top_eco1_route.tcl``, ``eco/vbe_top_eco1_logic.sv``, ``make
top-eco1``); T15 to T18 ran on earlier states of the same scripts, named
below. Each starts from release 1.0's final top, the third ECO round's
database (``build/vbe_top/results/asap7/vbe_top/eco3/6_final.odb``, run
T14, equal to R1's), with its SPEF and P11's views. 8 threads.

What the ECO changes
--------------------

ECO 1 adds the row length check and the new ID (interface specification,
sections Row length check and Registers; specification, section ECO 1).
The ECO logic is a small module written in the release's own nets
(``eco/vbe_top_eco1_logic.sv``), which Yosys maps to 184 cells, 32 flops
among them, named as synthesis names the patched RTL's registers:

- ``u_rx.row_beat[19:0]`` and ``u_rx.length_error[3:0]``, next to the
  receiver, fed by its port registers ``in_valid``, ``in_last``,
  ``in_user[0]`` and ``in_dest`` and by the core reset;
- ``u_cfg_sync.status_core_q[399:396]`` on the core load clock and
  ``u_cfg_sync.h_status[399:396]`` on the hclk load clock;
- the clear from the handshake's flops (``ack_q``, the synchronized
  request, ``core_rst_q``, ``data_clear[3:0]``);
- new next states for ``u_regs.hrdata`` bits 0, 1 and 12 to 15, whose D
  inputs the ECO takes over; their release next-state logic stays and feeds
  the ECO's OR and AND terms.

No release cell is removed, replaced, resized or moved. A release net that
the ECO logic reads in several places gets one buffer of its own (9 nets).
The core reset and each AHB input are taken from the copy in their buffer
trees nearest to the logic that reads them. Each new clock pin joins the
nearest leaf of its own clock that clocks no port register, at most five new
pins a leaf. The new flops are spliced into chains 8 (14 flops), 9 (14) and
10 (4), so that chains 8 and 9 stay within one flop of each other. Hold is
repaired on the new nets with every release net held (13 to 15 buffers).

T15: first route
----------------

The first edit tapped the core reset at its root, the net that the test-mode
mux drives next to the receiver, and placed the new cells abutting release
cells. The route stopped in its third pass::

    [ERROR DRT-1231] Pin u_rx.skid_entries\[440\]$_DFF_P_/SE does not have access point

``flow/common/eco_route.tcl`` took every net of that instance off and routed
again in the same session, from over 11,000 markers, and 133 were left
after eight passes: shorts and end-of-line keep-outs on M2, 23 of them on
the core reset's root net ``_12430_`` and most around the new cells at x 480
to 490 um.

T16 and T17: fewer release nets, space around the new cells
-----------------------------------------------------------

T16 read each multiply used release net through a buffer of its own, took
the core reset and the AHB inputs from their nearest copies, and kept one
site free beside each new cell. T17 widened that to three sites, capped the
new clock pins at five a leaf and chose, within 15 um, the chain flop and
the scan enable net with the fewest pins. Both stopped in the third pass on
``u_cfg_sync.status_core_q[211]/SI``, a release flop 1.7 um from the
nearest new cell and on no changed net, and the same-session retry left 190
markers in T16 (T17 was stopped at 11,350 in the retry's first pass)::

    [INFO DRT-0199]   Number of violations = 2368.
    [INFO DRT-0199]   Number of violations = 218.
    [ERROR DRT-1231] Pin u_cfg_sync.status_core_q\[211\]$_SDFF_PN0_/SI does not have access point

T18: each attempt from the edited database
------------------------------------------

The retry now starts again from the edited database in a session of its
own, with every net of the failing pin's instance taken off before the
route (``eco/vbe_top_eco1_route.tcl``, at most four attempts). T18's second
attempt routed clean::

    [WARNING FLW-0961] eco1: u_cfg_sync.status_core_q\[211\]$_SDFF_PN0_/SI had no access point in an earlier attempt, its instance's nets are routed again
    [INFO DRT-0199]   Number of violations = 2375.
    [INFO DRT-0199]   Number of violations = 225.
    [INFO DRT-0199]   Number of violations = 180.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0963] eco1: 0 router markers, 0 of them on the 266 nets routed again

T18 missed setup at the slow corner by 353.8 ps, on the ID and STATUS read
paths from the AHB address (``haddr[5]`` to ``u_regs.hrdata[1]``), and broke
the slew limit on 64 pins (0.912 ns at ``eco1_logic_58/D``) and the load
limit on 9 (43.9 fF at the input buffer ``input254/Y``). The first places
had pulled each new cell to the drivers of the release nets that it reads,
so the address decode sat at the AHB input buffers on the west edge, 250 um
from the slave, and hold repair, which times the new nets without wires,
had put two delay cells (165 and 343 ps) on those paths. T18 also put all
28 core_clk flops into chain 9 (4,467 flops against 4,440 in chain 8),
which the scan shift check fails. The rest of T18's sign-off passed: bench,
gatesim, coverage, mutants, equiv, rtl, crossings, frozen, LVS, IR and
routing among them.

T19 moved the first places to the release loads of each net and was
stopped before routing, so that T20 could also split the core_clk flops
between chains 8 and 9.

T20: loads as anchors, chains 8 and 9 balanced
----------------------------------------------

T20 started each new cell at the mean of the release loads on its nets and
split the 28 core_clk flops 14 and 14 between chains 8 and 9 (4,454 and
4,453 flops; chain 10 674). Its route met DRT-1231 on
``u_cfg_sync.status_core_q[219]/SI`` in the first attempt and on
``status_core_q[211]/SI`` in the second, and the third routed clean::

    [INFO DRT-0199]   Number of violations = 2970.
    [INFO DRT-0199]   Number of violations = 170.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0963] eco1: 0 router markers, 0 of them on the 276 nets routed again

Since the route is repeatable, those two pins are now listed in
``eco/vbe_top_eco1_route_pins.txt`` and taken first, so that the stage needs
one attempt; that has not been run yet.

T20's sign-off (``signoff run signoff/vbe_top_eco1.toml --record``, lines
in ``runs/reports/signoff_vbe_top_eco1_t20.txt``) passes 27 checks, DRC,
LVS, equiv, rtl, gatesim, mutants and frozen among them, and fails on slack,
electrical and clocks. The layout is ``runs/vbe_top_eco1_t20.png``, with
the ECO's cells in red (``runs/vbe_top_eco1_t20_centre.png`` around them)::

    FAIL  electrical   1 of 13 items passed, 99 s
            fail slew/func/SS: 53 pins over; worst eco1_logic_56/C 2.153 ns (at most 0.32), eco1_logic_56/D 1.972 ns (at most 0.32)
            fail capacitance/func/SS: 10 pins over; worst input246/Y 81.29 fF (at most 23.04), input256/Y 72.55 fF (at most 23.04)
    FAIL  slack        40 of 42 items passed, 106 s
            fail setup/func/SS: -0.59922 ns (at least 0), hsel to u_regs.hrdata[0]$_SDFFE_PN0P_/D; 38 of 20262 endpoints miss, by 11.44 ns in all
            fail setup/func/TT: -0.144 ns (at least 0), haddr[10] to u_regs.hrdata[0]$_SDFFE_PN0P_/D; 6 of 20262 endpoints miss, by 0.3023 ns in all
    FAIL  clocks       14 of 16 items passed, 369 s
            fail slew/func/TT: 71.849 ps (at most 60), u_rx.row_beat[3]$_SDFFE_PN0P_/CLK; 10 of 9587 pins over

The AHB inputs are buffered at the west edge, and the release decodes
several address bits there (``_32452_`` beside ``input247``). Those bits have
no copy near the slave, so the ECO's decode (``eco1_logic_56`` at x 358 um,
reading ``net246`` from ``input247`` at x 1.8 um) hangs a 357 um branch on
the weak HB3 input buffers. The ECO's repairs time the new nets without
wires, so neither the load nor the setup miss showed in the edit session.
The clock slew comes from leaves that took five new pins, some 20 um from
their sinks.

Next: decode the address next to the release's own decode at the west edge
and send the two read terms east through repeaters; join at most two new
clock pins to a leaf, and only within a few um of its sinks, or give each
group a leaf buffer of its own; and add a second ECO round on the extracted
result, restricted to the ECO's own nets, for what the edit session cannot
see.

Figures
-------

.. list-table:: Release 1.0 (T14 with P11) and ECO 1 (T20 with P11)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1, T20
   * - Setup, func SS / TT / FF
     - +10.6 / +175.1 / +243.3 ps
     - -599.2 / -144.0 / +94.1 ps
   * - Hold, func SS / TT / FF
     - +9.0 / +6.4 / +1.9 ps
     - +9.0 / +6.4 / +2.4 ps
   * - Setup, shift SS / TT / FF
     - +3.05 / +3.24 / +3.35 ns
     - +3.01 / +3.20 / +3.31 ns
   * - Hold, shift SS / TT / FF
     - +9.0 / +6.4 / +1.9 ps
     - +9.0 / +6.4 / +2.4 ps
   * - Flat setup, func SS / FF
     - +10.0 / +232.8 ps
     - -599.2 / +94.1 ps
   * - Flat hold, func SS / FF
     - +8.8 / +1.1 ps
     - +8.9 / +1.1 ps
   * - Flat hold, shift SS / FF
     - +25.7 / +4.1 ps
     - +25.7 / +2.4 ps
   * - Flat core_clk skew, SS / FF
     - 89.1 / 64.9 ps over 50,226 registers
     - 92.3 / 67.2 ps over 50,254 registers
   * - Clock slew at TT (limit 60 ps)
     - 48.4 ps
     - 71.8 ps on 10 new clock pins
   * - Chains 8 / 9 / 10
     - 4,440 / 4,439 / 670
     - 4,454 / 4,453 / 674
   * - Cells added / removed / resized / moved
     - .
     - 208 / 0 / 0 / 0 (estimate 224, goal at most 336)
   * - Nets routed again (sign-off's figure)
     - .
     - 348
   * - Port skew at SS (limit 42.1 ps)
     - 41.1 ps
     - 40.7 ps
   * - Hold buffers added
     - .
     - 15, on new nets
