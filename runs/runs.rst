====
Runs
====

Every run that decided something, in order. WNS and TNS are at the slow
corner (SS, 5% OCV, 10% on the SRAMs, 25 ps setup uncertainty) with ideal
clocks unless the stage says otherwise. Overflow is the global router's
total overflow. Area is the standard-cell area without macros. A dash means
the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - vbe_part
     - synthesis, three settings
     - +81 / +41 / +51
     - .
     - .
     - .
     - .
     - 7,516 (first RTL)
     - `P1 <p1_part_synthesis.rst>`_
   * - P2
     - vbe_part
     - detailed placement
     - +11.5
     - 0
     - -9.5 (before repair)
     - 0
     - .
     - 6,741 at synthesis
     - `P2 <p2_part_place.rst>`_
   * - P3
     - vbe_part
     - clock tree (trial)
     - +0.2 (propagated)
     - .
     - -2.3
     - .
     - .
     - .
     - `P3 <p3_part_cts.rst>`_
   * - T1
     - vbe_top
     - detailed placement, stand-in partition view
     - -402.9
     - -20,749
     - .
     - .
     - .
     - 6,053
     - `T1 <t1_top_place.rst>`_
   * - T2
     - vbe_top
     - detailed placement, placed partition views
     - +8.5
     - 0
     - .
     - .
     - .
     - 5,406
     - `T2 <t2_top_place.rst>`_
   * - P4
     - vbe_part
     - detailed routing, trial by hand
     - +22.4 (extracted)
     - 0
     - +17.4 (slow)
     - 0
     - 0 router violations
     - .
     - `P4 <p4_part_route_trial.rst>`_
   * - P5
     - vbe_part
     - GDS, whole sign-off run
     - +22.6 (sign-off)
     - 0
     - -1.2 (fast)
     - 0
     - 0 router violations, deck passes
     - 8,061
     - `P5 <p5_part_first_pass.rst>`_
   * - P6
     - vbe_part
     - GDS, whole sign-off run
     - +27.5 (sign-off)
     - 0
     - +5.5 (fast)
     - 0
     - 0 router violations, deck passes
     - 8,205
     - `P6 <p6_part_second_pass.rst>`_
   * - P7
     - vbe_part
     - ECO, detailed route stopped (DRT-1231)
     - .
     - .
     - .
     - .
     - 822 in the third pass
     - .
     - `P7 <p7_part_eco.rst>`_
   * - T3
     - vbe_top
     - GDS, whole sign-off run
     - -7.6 (sign-off)
     - -7.6
     - -10.5 (slow), -18.8 (fast)
     - 0
     - 0 router violations
     - .
     - `T3 <t3_top_first_pass.rst>`_
   * - V1
     - vbe_part
     - bench, coverage and mutants on the RTL
     - .
     - .
     - .
     - .
     - .
     - .
     - `V1 <v1_mutants.rst>`_
   * - P8
     - vbe_part
     - GDS, whole sign-off run
     - +22.0 (sign-off)
     - 0
     - -1.0 (fast, 1 endpoint)
     - 0
     - 0 router violations, deck passes
     - 8,036
     - `P8 <p8_part_third_pass.rst>`_
   * - T4
     - vbe_top
     - detailed route, stopped (not converging)
     - +0.1 (global route)
     - .
     - +10 margin (global route)
     - 0
     - 199 router violations after 9 iterations
     - .
     - `T4 <t4_top_second_pass.rst>`_
   * - T5
     - vbe_top
     - clock tree, stopped in the balance check
     - .
     - .
     - .
     - .
     - .
     - .
     - `T5 <t5_top_tree_check.rst>`_
   * - T6
     - vbe_top
     - global route (not routed: balance target found off)
     - +0.2 (global route)
     - .
     - +10 margin (global route)
     - 0
     - .
     - .
     - `T6 <t6_top_tree_balance.rst>`_
   * - P9
     - vbe_part
     - ECO on P8, stopped in its own route check (5 markers on its nets)
     - +22.0 (P8's extraction, before)
     - 0
     - -1.0 (fast, before)
     - .
     - 809 router markers after 2 passes, 5 on the ECO's nets
     - .
     - `P9 <p9_part_eco.rst>`_
   * - T7
     - vbe_top
     - GDS, whole sign-off run (SIGNOFF OPEN)
     - -31.6 (sign-off)
     - -1,091
     - -11.3 (fast), -15.6 (slow), 1 endpoint
     - 0
     - 0 router violations, deck passes
     - 6,536
     - `T7 <t7_top_third_pass.rst>`_
   * - P10
     - vbe_part
     - ECO on P8, routed clean, whole sign-off run (SIGNOFF PASS)
     - +23.5 (sign-off)
     - 0
     - +2.2 (fast)
     - .
     - 0 router markers after 3 passes, deck passes
     - .
     - `P10 <p10_part_eco.rst>`_
   * - T8
     - vbe_top
     - ECO on T7 with P10's views, routed clean, sign-off (SIGNOFF FAIL on electrical: the ECO's delay-cell repeaters)
     - +2.5 (sign-off)
     - 0
     - +3.5 (fast)
     - .
     - 0 router markers after 4 passes, deck passes
     - .
     - `T8 <t8_top_eco.rst>`_
   * - P11
     - vbe_part
     - ECO on P8 again, with the flow's list of cells not to use (SIGNOFF PASS)
     - +23.5 (sign-off)
     - 0
     - +2.2 (fast)
     - .
     - 0 router markers after 3 passes, deck passes
     - .
     - `P11 <p10_part_eco.rst>`_
   * - T9
     - vbe_top
     - ECO on T7 again with P11's views and the flow's list of cells not to use (sign-off stopped after slack and electrical failed)
     - -7.4 (sign-off)
     - -24
     - +4.1 (estimate)
     - .
     - 0 router markers after 4 passes
     - .
     - `T9 <t9_top_eco.rst>`_
   * - T10
     - vbe_top
     - second ECO round on T9, whole sign-off run (SIGNOFF OPEN: slack, 28 passed)
     - -2.7 (sign-off)
     - -5.2
     - +1.9 (fast)
     - .
     - 0 router markers after 3 passes, deck passes
     - .
     - `T10 <t9_top_eco.rst>`_
   * - T11
     - vbe_top
     - third ECO round on T10, stopped in setup repair (RSZ-0074), three tries
     - .
     - .
     - .
     - .
     - .
     - .
     - `T11 <t9_top_eco.rst>`_
   * - T12
     - vbe_top
     - third ECO round on T10 by threshold-voltage swaps inside the incremental global route: 151 nets lost their wires, caught by flat timing; sign-off stopped
     - .
     - .
     - .
     - .
     - .
     - .
     - `T12 <t12_top_eco.rst>`_
   * - T13
     - vbe_top
     - the same round with the swaps before the global route (60 cells to SLVT, no wire changed), whole sign-off run (SIGNOFF PASS, 30 passed)
     - +5.7 (sign-off)
     - 0
     - +1.9 (fast)
     - .
     - not routed again, deck passes
     - .
     - `T13 <t12_top_eco.rst>`_
   * - T14
     - vbe_top
     - the same round with the worst slack read over all path groups (62 cells to SLVT in two passes), whole sign-off run with --record (SIGNOFF PASS, 29 passed)
     - +10.6 (sign-off)
     - 0
     - +1.9 (fast)
     - .
     - not routed again, deck passes
     - .
     - `T14 <t12_top_eco.rst>`_
   * - R1
     - both
     - release 1.0: clean ``make signoff`` of commit 791cf65 with the release bars (6 h 42 min, 19 passed, 0 failed); both levels equal to P11 and T14, release sign-off SIGNOFF PASS at both (28 and 29 passed), own checks pass
     - +23.5 (vbe_part), +10.6 (vbe_top), +10.0 (flat)
     - 0
     - +2.2 (vbe_part, fast), +1.9 (vbe_top, fast)
     - .
     - both decks pass, routers 0 markers
     - .
     - `R1 <r1_release.rst>`_
   * - T15
     - vbe_top
     - ECO 1 on T14: core reset tapped at its root, new cells abutting; DRT-1231 on ``u_rx.skid_entries[440]/SE``, same-session retry left 133 markers
     - .
     - .
     - .
     - .
     - 133 router markers
     - .
     - `T15 <t15_top_eco1.rst>`_
   * - T16
     - vbe_top
     - ECO 1 with a buffer on each multiply read release net, nearest copies of the reset and AHB inputs, one free site beside new cells; DRT-1231 on ``status_core_q[211]/SI``, retry left 190 markers
     - .
     - .
     - .
     - .
     - 190 router markers
     - .
     - `T16 <t15_top_eco1.rst>`_
   * - T17
     - vbe_top
     - ECO 1 with three free sites, five new clock pins a leaf at most, scan nets with the fewest pins; DRT-1231 again, stopped in the retry
     - .
     - .
     - .
     - .
     - stopped at 11,350
     - .
     - `T17 <t15_top_eco1.rst>`_
   * - T18
     - vbe_top
     - T17's edit with each route attempt from the edited database (clean in the second); whole sign-off run: 28 passed, failed slack, electrical, record
     - -353.8 (sign-off)
     - -4,307
     - +4.1 (fast)
     - .
     - router 0 markers, deck passes
     - 6,565
     - `T18 <t15_top_eco1.rst>`_
   * - T20
     - vbe_top
     - ECO 1 with first places at the release loads and chains 8 and 9 balanced; clean in the third route attempt; whole sign-off run with --record: failed slack, electrical, clocks (in ``signoff/pending``)
     - -599.2 (sign-off)
     - -11,435
     - +2.4 (fast)
     - .
     - router 0 markers
     - .
     - `T20 <t15_top_eco1.rst>`_
   * - T21
     - vbe_top
     - ECO 1 with the decode at the west edge, estimated wires for the repairs, a leaf buffer for the receiver's flops and delay cells at the ECO's hold endpoints (four edit sessions, then one routed stage, clean in one attempt); whole sign-off run: failed electrical on 3 pins (0.359 ns) and two stale pending rows
     - +10.6 (sign-off)
     - 0
     - +4.1 (fast)
     - .
     - router 0 markers, deck passes
     - 6,567
     - `T21 <t15_top_eco1.rst>`_
   * - T22
     - vbe_top
     - T21 with a buffer on the way back from far scan splices and 20% of margin on the repairs' slew and load; clean in one route attempt; whole sign-off run with --record: SIGNOFF PASS, 30 passed; own checks pass
     - +10.6 (sign-off)
     - 0
     - +2.5 (fast)
     - .
     - router 0 markers, deck passes
     - 6,567
     - `T22 <t15_top_eco1.rst>`_
   * - RH1
     - vbe_top
     - rehearsal of ``make signoff --release``'s ECO 1 steps in a fresh clone on copies of release 1.0's databases: ECO'd top byte-equal to T22's (odb, netlist), SIGNOFF PASS for vbe_part (28) and the ECO'd top (30, record equal to T22's rows), own checks pass, 23 steps passed in 1 h 50 min
     - +10.6 (sign-off)
     - 0
     - +2.5 (fast)
     - .
     - router 0 markers, deck passes
     - 6,567
     - `RH1 <t15_top_eco1.rst>`_
   * - R2
     - both
     - release 1.1: clean ``make signoff`` of commit a1e3f82 with the release bars (7 h 08 min (25,710 s), 23 steps passed, 0 failed); release 1.0 equal to R1, the ECO'd top equal to T22's, release sign-off SIGNOFF PASS on vbe_part (28 passed) and the ECO'd top (30 passed), own checks pass
     - +23.5 (vbe_part), +10.6 (ECO'd top), +10.0 (flat)
     - 0
     - +2.2 (vbe_part, fast), +2.5 (ECO'd top, fast)
     - .
     - both decks pass, routers 0 markers
     - .
     - `R2 <r2_release.rst>`_
   * - D1
     - both
     - release 1.1's scan links read on R2's tree databases at the fast corner with their delay cells taken off: 3,415 of 10,338 partition links and 3,922 of 9,568 top links under the 10 ps repair margin, all parting two or more tree levels up
     - .
     - .
     - -51.9 (partition link), -48.3 (top link), before repair
     - .
     - .
     - .
     - `D1 <d1_scan_links.rst>`_
   * - P12
     - vbe_part
     - tree stage on R2's placement with the chains in tree order: 85 scan-link cells against 3,615, 508 hold buffers against 3,887
     - 0
     - .
     - +10.0 (placement estimate)
     - .
     - .
     - 7,735
     - `D1 <d1_scan_links.rst>`_
   * - P12b
     - vbe_part
     - P12 without dummy loads: clock network 10.0 against 10.9 mW at the tree, 360 hold buffers
     - +165.8 (placement estimate)
     - .
     - +11.4 (placement estimate)
     - .
     - .
     - .
     - `D1 <d1_scan_links.rst>`_
   * - T23
     - vbe_top
     - tree stage on R2's placement with the chains in tree order: 254 scan-link cells against 5,658, 13 lockups
     - .
     - .
     - .
     - .
     - .
     - 6,165
     - `D1 <d1_scan_links.rst>`_
   * - P13
     - vbe_part
     - release 2.0, first pass: detailed placement failed (DPL-0036) at 187.056 um wide
     - .
     - .
     - .
     - .
     - .
     - .
     - `P13 <p13_part_r2.rst>`_
   * - P14
     - vbe_part
     - release 2.0: tree stage with the mean register arrival at -inf (spare flops), port registers not moved; stopped
     - .
     - .
     - .
     - .
     - .
     - .
     - `P13 <p13_part_r2.rst>`_
   * - P15
     - vbe_part
     - release 2.0: global route, 51.01% of the placeable rows, under the 52% target; detailed route stopped
     - 0
     - .
     - +10.0 (global route estimate)
     - 0
     - .
     - 7,717
     - `P13 <p13_part_r2.rst>`_
   * - P16
     - vbe_part
     - release 2.0 at 184.788 by 153.630 um: detailed route 0 violations in 43 min on 12 threads, 52.08% at global route, 91 scan-link cells; chain 1 broken by a swept head net (scan shift check), ECO stopped
     - 0 (global route estimate)
     - .
     - +10.0 (global route estimate)
     - 0
     - router 0
     - 7,729
     - `P13 <p13_part_r2.rst>`_
   * - T24
     - vbe_top
     - release 2.0 at 984.204 by 173.880 um on P16's views: global route, 348 scan-link cells, 11 lockups, 1,028 hold buffers at the tree; same chain fault as P16, detailed route stopped
     - +0.5 (global route estimate)
     - .
     - +10.1 (global route estimate)
     - 0
     - .
     - 6,297
     - `P13 <p13_part_r2.rst>`_
   * - RH2
     - both
     - release 2.0 run rehearsed on a clean clone of 8110171 (12 threads): partition to GDS in 106 min (75 in detailed route), its ECO failed on DRT-1231 at an unrelated scan enable pin and left 46 markers on its own nets; the top reached global route with overflow in a gcell column inside u_part1 and was stopped by the end of the session in detailed route
     - -1.3 (vbe_part before ECO)
     - .
     - +1.7 (vbe_part, fast)
     - .
     - partition router 0 markers
     - .
     - `RH2 <rh2_rehearsal.rst>`_
   * - P18
     - vbe_part
     - RH2's partition ECO again with 15 ps setup margin: the same DRT-1231 at the same pin; stopped before the fallback
     - .
     - .
     - .
     - .
     - .
     - .
     - `P18 <rh2_rehearsal.rst>`_
   * - T25
     - vbe_top
     - release 2.0 top again from synthesis with the spare groups kept 10 um off the partitions' pins, 12 threads: the same global route overflow inside u_part1, first detailed route pass 41 min 40 s with 12,029 markers; stopped by the end of the session
     - .
     - .
     - .
     - .
     - .
     - .
     - `T25 <rh2_rehearsal.rst>`_
   * - V2
     - vbe_top
     - release 1.2's repairs: four new bench tests fail on release 1.1's RTL and pass on release 1.2's with every other run, coverage and mutants; sender wait at most 9 beats in 1.6 x 10^7 random cycles (limit 10), release 1.1's sender 257
     - .
     - .
     - .
     - .
     - .
     - .
     - `V2 <v2_repairs.rst>`_
   * - T26
     - vbe_top
     - release 1.2's top, new run of release 1.0's flow on release 1.1's partition (8 threads): global route without overflow, setup -24.9 ps on one distributor endpoint before the ECO rounds; not yet through detailed route, no sign-off
     - -24.9 (global route estimate)
     - .
     - +10.0 (global route estimate)
     - .
     - .
     - .
     - `T26 <t26_top_r12.rst>`_
   * - R3
     - both
     - release 1.2: ``make signoff-r12`` on 12 threads for the top; partition equal to R1 and R2 and SIGNOFF PASS under the release bars (29 passed); top through detailed route (0 markers) to its final database; first ECO round's route left 33 markers after DRT-1231 and a restart, no sign-off of the top
     - -30.8 (top, final database before the rounds), -31.4 (flat)
     - .
     - -36.7 (top, before the rounds), -37.4 (flat)
     - no overflow
     - 33 (first ECO round)
     - .
     - `R3 <r3_release.rst>`_
   * - V3
     - vbe_top
     - release 1.2's output sender in one rotation: SymbiYosys proves at most 3 reads of others while a partition waits (PDR, 3 s) and finds the sender with owed turns; random wait at most 6 beats (limit 7); the bench's round_robin stall cases pass (3 beats of others) and fail on the sender with owed turns (5)
     - .
     - .
     - .
     - .
     - .
     - .
     - `V3 <v3_sender.rst>`_
   * - R4
     - both
     - release 1.2 with the sender in one rotation, ``make signoff-r12`` on 12 threads for the top; stopped by the end of its session after the top's tree; log lost
     - .
     - .
     - .
     - .
     - .
     - .
     - `R4 <r6_release.rst>`_
   * - R5
     - both
     - R4 resumed on its build folder: the top through global route (1,220 s); flat estimate after the tree 114.5 ps of core_clk skew at SS (limit 100) from 57 gatherer registers below long-leaf buffers; stopped by a restart of the machine in the top's detailed route
     - -0.7 (flat estimate after the tree)
     - .
     - +12.8 SS, +2.3 FF (flat estimate)
     - .
     - .
     - .
     - `R5 <r6_release.rst>`_
   * - R6
     - both
     - R4's run again on c854410 (ECO rounds with the skew repair), new machine, empty build folder: partition equal to R1 to R3, SIGNOFF PASS under the release bars (29 passed); top through global route (no overflow) and detailed route (0 markers, 138 min); flat estimate after the tree equal to R5's; all 11 chains shift on the global-route netlist; flat timing on the top's final database before the ECO rounds: core_clk skew 106.0 ps SS, 68.3 ps FF; stopped by the end of the session as the first ECO round started, so no sign-off of the top
     - -81.8 (flat, before the ECO rounds)
     - -1,357.1 (flat)
     - -18.6 SS, -12.6 FF (flat, before the ECO rounds)
     - 0
     - 0 (top's detailed route)
     - .
     - `R6 <r6_release.rst>`_
   * - R7
     - both
     - R6's run again (commit 1e580c8), new machine, empty build folder: partition to GDS in 8,790 s, equal to R1 to R6; a probe of the partition's first routing pass on jemalloc gave the same 17,708 markers with a fifth less processor time and 2.3 GB held after the pass against 18.1 GB; stopped by hand in the top's placement so that the top could run on jemalloc
     - .
     - .
     - .
     - .
     - .
     - .
     - `R7 <r7_release.rst>`_
   * - R8
     - both
     - R7's build folder on commit 10f88bc, the top's OpenROAD on jemalloc: partition ECO equal to R1 to R7 and SIGNOFF PASS under the release bars (29 passed); the top repeated R6's figures through global route (no overflow, 2,122 s) and detailed route (11,902, 1,395, 686, 7 and 0 markers; 2 h 06 min, peak 23.2 GB against 27.0) to its final database; the first ECO round's skew repair, on a routed database for the first time, moved 6 late leaves and left none outside its window (top's registers -54.7 to +51.3 ps about the aim before it); stopped in that round's detailed route at the end of the session's time
     - -81.9 (top's final database, ECO round's reading)
     - .
     - -18.5 (same)
     - 0
     - 0 (top's detailed route)
     - .
     - `R8 <r7_release.rst>`_
   * - R9
     - both
     - ``make signoff-r12`` on commit 65b06de from an empty build folder, the two levels side by side for the first time: the partition's views for the top equal the committed ones (all seven files), its files equal R1 to R8, SIGNOFF PASS under the release bars (29 passed); the top's routed database the same file as R8's (detailed route 4 h 03 min on 8 threads beside the partition's router, peak 22.5 GB, the two routers 41.8 GB together); the top's final stage began to lay the top out again from synthesis (a stage input named the partition's built view) and was stopped; went on from the final stage through its first ECO round (the same edit as R8; route started again once after a neighbour's scan input lost its access point, then clean): flat skew 103.7 ps at SS (limit 100, the late end a partition's register at +48.6 ps about the aim), setup -93.2 ps, hold +4.9 / +1.0 ps; in the second round when the record was committed
     - -93.2 (flat, after the first ECO round)
     - -175.7 (same)
     - +1.0 (flat, FF, same)
     - 0
     - 0 (first ECO round's route)
     - .
     - `R9 <r9_release.rst>`_
   * - T27
     - vbe_top
     - release 2.0's top placed on P19's placed-partition views; the chain-order step run alone on it: as at c9aafa5 it moved a chain's end past a repair buffer that also fed logic and the sign-off command's equiv failed on u_cfg_sync.status_core_q[135]; as now equiv passes (6 of 6); the tree stage does not complete on those views (clock_balance, a tap over 40 ps from its target)
     - .
     - .
     - .
     - .
     - .
     - .
     - `T27 <p19_scan_ports.rst>`_
   * - P19
     - vbe_part
     - release 2.0's partition from an empty build folder with the chain-order step as now, by the partition branch of ``make signoff``: one buffer at each chain port, detailed route 56 min 31 s on 12 threads to 0 markers, ECO with nothing to change; sign-off under the release bars passed every check but record (no row yet in runs/signoff.csv), then after a --record run SIGNOFF PASS under the release bars, 29 passed, electrical 13 of 13 and equiv 6 of 6
     - +26.4
     - .
     - +6.1
     - .
     - 0
     - 7,636.9
     - `P19 <p19_scan_ports.rst>`_
   * - T28
     - vbe_top
     - release 2.0's top from synthesis to global route on P19's views with the chain-order step as now (8 threads): every chain port already had one buffer, 10 lockups; the sign-off command's equiv passes on the tree and global-route databases; global route 405,461 um without overflow, setup -18.3 ps after its repair on one distributor endpoint of gen_lane[3] (select logic beside the staging SRAMs, link flops 240 um away at u_part3's pins); not taken further
     - -18.3 (global route)
     - -18.3
     - .
     - 0
     - .
     - .
     - `T28 <p19_scan_ports.rst>`_
   * - T29a
     - vbe_top
     - release 2.0's top from synthesis on release 1.2's RTL (make r12-sources) and P19's views, 12 threads, with the first version of the distributors' link-flop step (flops and their own cones only): at placement, with ideal clocks, gen_lane[3].pix_in_data[23] and [27] miss through an inverter on QN shared by the link stage and the flop's own enable multiplexer, left at the stage; stopped in the tree stage
     - -10.1 (placement, ideal clocks)
     - .
     - .
     - .
     - .
     - .
     - `T29 <r10_release.rst>`_
   * - T29
     - vbe_top
     - the same from placement with the step as it stands (feedback cells moved too): placement +8.5 ps with ideal clocks, both lanes' link flops at least +69.4 ps; tree (23 lockups); global route 407,580 um without overflow in 4 min, setup +1.1 ps after its repair; detailed route 2 h 00 min to 0 markers; on the final database flat setup -20.5 ps (gen_lane[2], a lane without a link stage, capture clock 110 ps early), flat core_clk skew 124.0 ps at SS (estimate at global route 103.2 ps) and flat hold -3.0 ps at FF; the first ECO round (no skew repair) stopped in its route after DRT-1231 on gen_lane[1].u_dist.word_entries[336]/SE, and the run was stopped there
     - -20.5 (final, flat)
     - -359.9 (final, flat)
     - -3.0 (final, flat, FF)
     - 0
     - 0
     - .
     - `T29 <r10_release.rst>`_
   * - R10
     - both
     - release run on commit 06fc72a (make signoff, release bars, the top's figures recorded): every stage up to the top's final one up to date from P19 and T29; the top's ECO round with the skew repair first (route again from the edited database after DRT-1231, 27 min, 0 markers); vbe_part_r2 SIGNOFF PASS (29 passed); vbe_top_r2 fails clock slew (102.5 ps on one leaf of 20 registers), one data slew pin and setup at SS, equiv passes; flat skew 105.5 ps at SS; not signed off
     - -6.7
     - -13.8
     - +1.7 (FF)
     - 0
     - 0
     - 6,006.2
     - `R10 <r10_release.rst>`_
   * - R11
     - vbe_top
     - release run on commit 4c0030e with a second ECO round that cut the wide register leaves into groups, each with a copy of the leaf buffer on the same input net: route to 0 markers, but on its final database flat skew 146.1 ps at SS (snapshot registers up to 589.4 ps behind an unbuffered 140 um input net) and flat hold -46.1 ps at FF; stopped before its sign-off, and the round taken out of the flow
     - +13.0 (flat)
     - 0.0 (flat)
     - -46.1 (flat, FF)
     - 0
     - 0
     - .
     - `R11 <r10_release.rst>`_
