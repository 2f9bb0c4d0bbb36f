T15 to T22: ECO 1 on the released top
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

T21: the decode at the west edge, estimated wires, a leaf of its own
--------------------------------------------------------------------

Four edit sessions came first, each read and not routed
(``build/vbe_top/results/asap7/vbe_top/eco1dev``):

- The edit now times the new nets, and the 53 release nets that gain or
  lose a pin, with placement estimates (``estimate_parasitics
  -placement``), and every other net with the release's extraction, read
  again from a copy without those 53 nets. Before, every new net had no
  wire (EST-0027, "Using wire load models"), which is why T18 and T20 saw
  no slew, load or setup problem in the edit.
- The address decode is a module of its own in the ECO logic, which
  synthesis keeps apart (``read_slang --keep-hierarchy``, flattened after
  mapping), so that its two selects stay nets: 12 cells. Placed by the
  release loads of the AHB copies nearest to the slave, its cells strung
  out from x 40 to 385 um, since some address bits have copies in the
  centre and others only at the west edge. It now reads each AHB input
  from the first copy after its port, all at the west edge.
- With the estimates, ``repair_design`` hung 6 to 10 repeaters on each of
  ten release AHB input nets (68 buffers in 14 nets). Every release net
  is now held for all repairs, and the repairs buffered only the two
  selects (14 repeaters in 2 nets).
- Hold repair stopped at release endpoints below its 4 ps margin, whose
  nets it may not touch, and inserted nothing (RSZ-0064), which left
  -24.8 ps at a spliced scan input and -15.2 ps at ``u_regs.hrdata[14]``
  at the fast corner. Each ECO endpoint below the margin now gets a delay
  cell at its pin, one at a time, while its setup keeps 100 ps (6 cells).
  Eight release endpoints stay below the margin in the estimate (the
  worst -3.8 ps, at ``u_rx.skid_entries[563]/SI``, on the release net
  ``u_rx.in_valid`` QN that gained an ECO load); they are listed and left
  as released.
- The receiver's 24 core_clk flops are on a leaf of their own,
  ``eco1_clkbuf_receiver``, a BUFx12 copied from the nearest release leaf
  buffer on its parent net ``clknet_1_1__leaf_clock_tap_u_counters_7_net``.
- One edit put all 28 core_clk flops into chain 9, which the scan shift
  check fails, as in T18. Chains 8 and 9 now take one receiver half and one
  core snapshot pair each, chosen by distance. Chain 8 has no flop within
  15 um of them, so its two parts join it at 88 and 96 um through a buffer
  at the chain flop.

The stage (``make top-eco1``) then added 218 cells and routed 271 nets
again in one attempt, with the two seeded pins taken first::

    [INFO FLW-0953] eco1: 218 new cells, 271 nets to route again
    [INFO DRT-0199]   Number of violations = 1323.
    [INFO DRT-0199]   Number of violations = 201.
    [INFO DRT-0199]   Number of violations = 177.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0963] eco1: 0 router markers, 0 of them on the 281 nets routed again

T21's sign-off passed setup, hold, port skew and clock slew at every
corner; the slack and clocks checks failed only on their pending rows,
which had nothing left to hold. Electrical failed on three pins::

    OPEN  electrical   11 of 13 items passed, 120 s
            fail slew/func/SS: 3 pins over; worst eco1_hold_13572/A 0.359 ns (at most 0.32), eco1_logic_89/A 0.351 ns (at most 0.32)

All three are on the QN net of ``u_cfg_sync.status_core_q[399]``, the
last flop of the core snapshot pair that joins chain 8: its QN drove the
96 um wire back to the chain flop, and the estimate had read that net's
slew under the limit. Flat timing, the layout targets, scan shift (11
chains, 4,454, 4,453 and 674 flops in chains 8 to 10), the reset bypass
proof and the hand-off (43 passed) passed on T21.

T22: a buffer on the way back, a margin on the estimate
-------------------------------------------------------

A part that joins a chain far away now also drives the way back through a
buffer beside its last flop, and ``repair_design`` keeps 20% of margin on
slew and load, since the estimate read that routed net 12% low. The stage
(``make top-eco1``, 44 minutes, 25.5 of them in the route beside T21's
sign-off) added 223 cells, 18 repeaters on the two selects among them, and
routed in one attempt::

    eco1: scan part receiver_east, 12 flops into chain 8 in front of gen_lane\[1\].u_gather.receive_read_ptr\[0\]$_SDFFE_PN0P_ (87.7 um from their centre, through eco1_scan_buffer_1 and eco1_scan_buffer_2), scan enable from net5977 (6 pins)
    [INFO RSZ-0038] Inserted 18 buffers in 2 nets.
    [INFO FLW-0961] eco1: 5 delay cells at the ECO's hold endpoints
    [INFO FLW-0953] eco1: 223 new cells, 276 nets to route again
    [INFO DRT-0199]   Number of violations = 1126.
    [INFO DRT-0199]   Number of violations = 192.
    [INFO DRT-0199]   Number of violations = 172.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0963] eco1: 0 router markers, 0 of them on the 286 nets routed again

Its sign-off (``signoff run signoff/vbe_top_eco1.toml -j 14 --record``,
2,240 s, with ``signoff/pending`` empty) passes every check; the lines
are in ``runs/reports/signoff_vbe_top_eco1_t22.txt``::

    PASS  electrical   13 of 13 items passed, 121 s
    PASS  slack        42 of 42 items passed, 133 s
    PASS  frozen       2 of 2 items passed, 191 s
    PASS  clocks       16 of 16 items passed, 547 s
    PASS  drc          3 of 3 items passed, 2240 s
    SIGNOFF PASS vbe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Our own checks on T22 pass (``runs/reports/own_checks_eco1_t22.txt``):
flat timing and skew with P11, scan shift through all 11 chains, flat IR,
the layout targets, the reset bypass proof, the four-state check on the
patched RTL and the hand-off (43 passed). The layout is
``runs/vbe_top_eco1_t22.png``, with the ECO's cells in red
(``runs/vbe_top_eco1_t22_centre.png`` around the centre): the decode at
the west edge, the repeaters along the north channel, and the receiver's
and the snapshot's cells beside the logic that they join.

Outputs. The ECO'd top's hand-off timing models give up to 18.3 ps more
clock to output than release 1.0's (980.1, 765.9 and 642.5 ps). Read at TT
on both final databases with sign-off's parasitics (``report_checks -to
[all_outputs]``), the AHB outputs, ``hresp``, ``hreadyout`` and
``s_axis_tready`` arrive up to 20.2 ps later, and the stream outputs within
0.1 ps. Two paths, side by side:

- ``s_axis_tready`` (+10.9 ps): the core reset copy that the ECO reads,
  ``place4932/Y``, carries 23.6 fF against 20.5; output setup at SS is
  +114.2 ps against +132.4 ps.
- ``hrdata[8]`` (+18.2 ps): hclk reaches ``u_regs.hrdata[8]`` 6.4 ps later,
  since the hclk spine's last net ``clock_spine8_8/Y`` carries 30.5 fF
  against 26.6 (+5.2 ps at the tap after it), and the port net after
  ``wire1017`` carries 47.5 fF against 43.3. Neither net has an ECO pin:
  the detailed router changed release wires beside the nets that it
  routed again, which is why sign-off counts 361 nets rerouted against the
  286 that the ECO routed again.

This was the stage-by-stage sign-off of the ECO; the release run, one
``make signoff`` from a clean checkout, has not been made.

RH1: rehearsal of the release run's ECO steps
---------------------------------------------

A fresh clone of commit 7017ba8, its ``build/`` a link to a folder under
/var/cache holding copies of ``build/vbe_part`` and ``build/vbe_top`` of
this checkout (release 1.0's databases, T14 and P11, without ECO 1's
folders), ran ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release``. Every
release 1.0 stage reported itself up to date, so the run did the rest as
the release run will: ECO 1's sources, logic and synthesis, the
partition's sign-off, ``make top-eco1``, the ECO'd top's sign-off and the
own checks. It is no release run, since release 1.0 was not rebuilt.

- ``vbe_part`` under the release bars: SIGNOFF PASS, 28 passed, the record
  check equal to its 17 rows (1,094 s).
- ``make top-eco1``: 2,920 s on 8 threads with nothing beside it, one
  route attempt with the same router passes as T22 (1,126, 192, 172, 26,
  0 violations). Its ``final.odb`` and ``final.v`` are byte-equal to T22's,
  ``final.spef`` and ``final.sdc`` equal but for their date lines, and
  ``final.gds`` equal by ``strmcmp``.
- The ECO'd top under the release bars: SIGNOFF PASS, 30 passed, the
  record check equal to its 18 rows written by T22 (2,503 s at 14 cores,
  beside the own checks).
- The own checks on the ECO'd top all pass; the script ended with 23
  passed, 0 failed, in 1 h 50 min. From the ECO stage on, the release run
  needs about 1 h 33 min (48.7 min for the stage, 41.7 for the sign-off,
  then flat IR).



Figures
-------

.. list-table:: Release 1.0 (T14 with P11) and ECO 1 (T20 and T22 with P11), from sign-off and ``make flat-timing``
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1, T20
     - ECO 1, T22
   * - Setup, func SS / TT / FF
     - +10.6 / +175.1 / +243.3 ps
     - -599.2 / -144.0 / +94.1 ps
     - +10.6 / +173.0 / +243.4 ps
   * - Hold, func SS / TT / FF
     - +9.0 / +6.4 / +1.9 ps
     - +9.0 / +6.4 / +2.4 ps
     - +9.0 / +6.4 / +2.5 ps
   * - Setup, shift SS / TT / FF
     - +3.05 / +3.24 / +3.35 ns
     - +3.01 / +3.20 / +3.31 ns
     - +3.04 / +3.23 / +3.34 ns
   * - Hold, shift SS / TT / FF
     - +9.0 / +6.4 / +1.9 ps
     - +9.0 / +6.4 / +2.4 ps
     - +9.0 / +6.4 / +2.5 ps
   * - Output setup, func SS (``s_axis_tready``)
     - +132.4 ps
     - .
     - +114.2 ps
   * - Flat setup, func SS / FF
     - +10.0 / +232.8 ps
     - -599.2 / +94.1 ps
     - +10.0 / +232.0 ps
   * - Flat hold, func SS / FF
     - +8.8 / +1.1 ps
     - +8.9 / +1.1 ps
     - +8.8 / +1.1 ps
   * - Flat hold, shift SS / FF
     - +25.7 / +4.1 ps
     - +25.7 / +2.4 ps
     - +25.7 / +4.1 ps
   * - Flat core_clk skew, SS / FF
     - 89.1 / 64.9 ps over 50,226 registers
     - 92.3 / 67.2 ps over 50,254 registers
     - 89.6 / 65.2 ps over 50,254 registers
   * - Clock slew at TT (limit 60 ps)
     - 48.4 ps
     - 71.8 ps on 10 new clock pins
     - 49.0 ps
   * - Data slew at SS (limit 0.32 ns)
     - 0.302 ns, 0 pins over
     - 2.153 ns, 53 pins over
     - 0.305 ns, 0 pins over
   * - Chains 8 / 9 / 10
     - 4,440 / 4,439 / 670
     - 4,454 / 4,453 / 674
     - 4,454 / 4,453 / 674
   * - Cells added / removed / resized / moved
     - .
     - 208 / 0 / 0 / 0 (estimate 224, goal at most 336)
     - 223 / 0 / 0 / 0 (estimate 224, goal at most 336)
   * - Nets routed again (sign-off's figure)
     - .
     - 348
     - 361
   * - Port skew, core_clk, func SS / shift SS (limit 42.1 ps)
     - 41.1 / 41.5 ps
     - 40.7 ps (shift)
     - 40.7 / 41.4 ps
   * - Hold buffers added
     - .
     - 15, on new nets
     - 6, on new nets or at new cells' pins
   * - Static IR, top VDD / VSS; flat VDD
     - 0.884% / 0.694%; 1.359%
     - .
     - 0.884% / 0.694%; 1.359%
