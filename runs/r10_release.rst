====================================================
T29, R10 and R11: release 2.0 with release 1.2's top
====================================================

What changed
============

Release 2.0's top is built from release 1.2's RTL (``make r12-sources``:
ECO 1's patches, then the five repairs of the top; specification, section
Release 1.2), with release 1.2's bench, and its sign-off configuration
reads that RTL and bench (``designs/vbe_top_r12.json``). Its crossing
reasons are release 1.2's. The partition's RTL is the same as before, so
run P19's partition stages stayed up to date.

The top's setup miss at SS on the distributor path (-41.8 ps in the
run of commit c9aafa5, ``gen_lane[3].u_dist.word_read_select[0]`` to
``pix_in_data[10]``; run T28 read -18.3 ps on the same path at global
route) came from placement: global placement left some of
``gen_lane[0]``'s and ``gen_lane[3]``'s link flops, each with its enable
multiplexer, at the partition's pins, where ``link_stages.tcl`` then put
the link's retiming stage, about 240 um from the select logic (in T28's
placed database ``gen_lane[3]``'s ``pix_in_data`` flops stood from x =
590 to 802 um, its ``word_read_select`` at x = 560 um). Release 2.0's top
now brings those flops and their cones to the select logic after the link
stages move (``flow/vbe_top_r2/dist_flops.tcl``; specification, section
Release 2.0, Distributor link flops).

R10, the release run on commit 06fc72a (``make signoff NUM_THREADS=12
SIGNOFF_ARGS=--release SIGNOFF_RECORD=1 TOP_SIGNOFF_JOBS=11
PART_SIGNOFF_JOBS=4``, from 14:24 UTC), found every stage up to the top's
final one up to date (the partition's from P19, the top's from T29) and ran
the top's ECO round with the skew repair first. ``vbe_part_r2`` is SIGNOFF
PASS under the release bars, 29 passed. ``vbe_top_r2`` fails three items:
clock slew 102.49 ps at TT on the leaf of ``u_cfg_sync.status_core_q`` (23
pins over 60 ps), one data pin at 0.3522 ns of slew at SS, and setup -6.7 ps
at SS from ``u_rx.in_dest[1]`` to ``u_rx.skid_entries[429]`` through two
hold buffers; its equiv passes on the final database (the pending row from
the run of c9aafa5 is gone), and so do bench, gate-level runs, coverage,
mutants, LVS, routing and IR. The own checks pass but flat timing: skew
105.5 ps at SS (from 124.0 ps on T29's final database) and the same setup
miss. R10 was stopped at 16:29 UTC in the top's DRC, the last check of its
sign-off to report, so that release run R11, which adds a second ECO round
that cuts wide register leaves, had the cores; R10's flat IR and power by
group did not run. The layout picture ``runs/vbe_top_r2_r10.png`` is the
final report's picture of R10's top.

::

    SIGNOFF PASS vbe_part_r2: 29 passed
    FAIL  slack        41 of 42 items passed
    FAIL  electrical   11 of 13 items passed
    FAIL  clocks       14 of 16 items passed
    FAIL  equiv        6 of 7 items passed
            fail pending/registers: nothing fails under the pending row vbe_top_r2:equiv:registers: remove the row
    FAIL flat skew func slow: core_clk skew 105.5 ps over 50255 registers (limit 100), arrivals 443.3 to 548.8 ps
    FAIL flat setup func slow: WNS -6.7 ps, TNS -13.8 ps (limit 0)

.. list-table:: The top before and after its first ECO round with the skew repair
   :header-rows: 1

   * - Figure
     - T29 final database
     - R10
   * - Flat setup at SS (ps)
     - -20.5
     - -6.7
   * - Flat hold at FF (ps)
     - -3.0
     - +1.7
   * - Flat core_clk skew at SS / FF (ps)
     - 124.0 / 76.8
     - 105.5 / 68.5
   * - The top's registers at SS (ps)
     - 427.7 to 551.7
     - 443.3 to 548.8
   * - The partitions' registers at SS (ps)
     - 448.2 to 534.3
     - 448.3 to 534.4

In R10's flat timing the 20 registers of the slow snapshot leaf lie at 542
to 549 ps and the rest of the top's at most at 533.4 ps. The round moved
that leaf one level up its branch and the round's own clock-slew step then
put one buffer at the 20 registers' centroid, but they span 156 um of the
north channel, and one buffer cannot drive them within the slew limit.

The ECO round took 47 min (edit, then a route attempt that stopped with
DRT-1231 on the same pin as before, then the route again from the edited
database with that instance's wires taken off: 766 markers after the first
pass, 0 after the second, 27 min, 354 nets routed again).

R10a: the first release run, stopped in its ECO route
=====================================================

``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--release SIGNOFF_RECORD=1
TOP_SIGNOFF_JOBS=11 PART_SIGNOFF_JOBS=4`` on commit 99d6769, from 13:57
UTC, on the build folder of P19 and T29. Every stage up to the top's final
one was up to date, and its ECO round started from T29's final database.
The skew repair found the top's registers on 814 leaves at -52.3 to +70.9
ps about the aim (480.7 ps), moved the late leaf of
``u_cfg_sync.status_core_q`` one level up its branch (predicted +14.0 to
+34.2 ps) and padded 69 early leaves, and the round's edit then estimated
setup +15.3 ps and hold +4.0 ps. Its route stopped at once with DRT-1231 on
``gen_lane[1].u_dist.word_entries[336]/SE``, as T29's first round had; the
route step's fallback, which takes the instance's wires off and runs the
router again in the same session, started from the global routes of the
whole block::

    Completing 10% with 30 violations.                  (the round's own route)
    [ERROR DRT-1231] Pin gen_lane\[1\].u_dist.word_entries\[336\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0932] eco: ... had no access point, its instance's nets are routed again
    [INFO DRT-0199]   Number of violations = 11210.     (first pass of the second route)

With 8 passes allowed the stage fails on any marker left, and release 1.2's
run R3 had met the same case (11,106 markers after the first pass, 33 after
the eighth). Release 1.2's route step for it, which lists the neighbour,
stops the session and starts the step again from the edited database with
the neighbour's wires taken off, returned to the build
(``flow/common/eco_route_restart.tcl``, up to four attempts and 64 passes),
and R10a was stopped at 14:24 UTC.

T29: the top from synthesis with the new RTL and the link flops' step
======================================================================

``make top2-eco2 NUM_THREADS=12`` on P19's views (the partition's stages
up to date), from 10:32 UTC. Synthesis of the new RTL and the floorplan
ran once; the placement ran twice, as below, and the later stages once.

First version of the step (T29a)
--------------------------------

The first version moved each link flop with the cells of its own fan-in
cone that fed nothing else. Read at placement (ideal clocks, placement
parasitics, slow corner, the flow's SDC), the data bits of both lanes had
over +100 ps, but two flops of ``gen_lane[3]``, ``pix_in_data[23]`` and
``[27]`` (the top bits of the two clamped radii, each a flop with a
synchronous clear and an enable), missed by 10.1 and 6.9 ps. Their path ran
from the flop's QN to an inverter that Yosys shares between the link
stage's input and the flop's own enable multiplexer, which global
placement had put at the stage (x = 800 um), and back::

    gen_lane[3].u_dist.pix_in_data[23]/QN (SDFHx1)   62.5   62.5
    load_slew5855/Y (BUFx3)                          45.9  108.4
    wire5854 ... wire5850 (five BUFx3)              352.0  460.3
    _24514_/Y (INVx4)                                14.6  474.9
    wire5749, wire6027, wire5748 (BUFx6f, x12f, x6f) 285.7  760.6
    _43139_/Y (AND2x2)                               43.0  803.6
    gen_lane[3].u_dist.pix_in_data[23]/D            slack -10.1 ps

The wire to the stage lay twice in the flop's own feedback loop. The run
was stopped in its tree stage.

The step as it stands
---------------------

The step also moves every cell that takes a link flop's output back into
the flops' cone. The placement ran again (same synthesis and floorplan)::

    [INFO FLW-0930] Lane 0: registers centred at (477.2, 92.0) um; 19 of 31 link flops and 44 of 813 cells of their cone brought to within 40 um of it, the farthest from 272.9 um.
    [INFO FLW-0930] Lane 3: registers centred at (527.1, 90.3) um; 31 of 31 link flops and 54 of 825 cells of their cone brought to within 40 um of it, the farthest from 276.4 um.
    [INFO FLW-0931] Distributor link flops: 50 flops and 98 cone cells moved in 2 lanes.

At placement (ideal clocks, placement parasitics, SS) the worst setup
slack is +8.5 ps, on ``u_counters.out_count[95]``, with no endpoint under
0; the link flops of ``gen_lane[0]`` and ``gen_lane[3]`` have at least
+69.4 and +101.1 ps (``pix_in_stripe_end`` and ``pix_in_data[25]``).
Detailed placement moved no cell further than 22.8 um before the step's
moves were added, and on T28's database with the step the largest move
stayed 8.0 um.

After the tree (its repair: setup -207.6 to +0.3 ps, 781 hold buffers; 23
lockup latches in the chains) global route took 4 min 10 s with no
overflow (407,580 um). Its repair started at -43.1 ps on
``u_counters.out_count[95]`` (93 endpoints) and ended at +1.1 ps, the
worst endpoint then ``gen_lane[3].u_dist.pix_in_data[20]``, and added 4 hold
buffers. On that database, with placement parasitics and propagated clocks,
``pix_in_data[20]`` has +27.2 ps on a path of logic alone (the word select,
the lane select and the radius clamp), with no wire over 13 fF.

Detailed route took 2 h 00 min on 12 threads (7,227 s, peak 26.4 GB) to 0
markers: 12,802 after the first pass, then 1,327, 777 and 0. Global route
had taken the non-default rule off ``clock_trunk_u_part1_2_net`` (GRT-0273),
as in runs RH2 and T25.

Flat timing of the final database, before any ECO round, with P19's
partition (``runs/reports/flat_timing_t29_final.txt``)::

    FAIL flat setup func slow: WNS -20.5 ps, TNS -359.9 ps (limit 0)
    FAIL flat skew func slow: core_clk skew 124.0 ps over 50255 registers (limit 100), arrivals 427.7 to 551.7 ps, mean 495.4 ps (-67.7 / +56.3)
    FAIL flat hold func fast: WNS -3.0 ps, TNS -6.4 ps (limit 0)
    PASS flat skew func fast: core_clk skew 76.8 ps over 50255 registers (limit 100)

The worst setup path is ``gen_lane[2].u_dist.word_read_select[1]`` to
``pix_in_data[11]``, a lane without a link stage whose link flops stand at
``u_part2``'s pins: the capture clock arrives 110 ps before the launch. The
next two worst paths end at ``u_out1``'s write inputs. The flat estimate at global route had read 103.2 ps of skew
(top 476.8 to 580.0 ps, partitions 486.9 to 548.3 ps); on the extracted
database the partitions' registers span 448.2 to 534.3 ps, ``u_part2`` and
``u_part3`` about 25 ps ahead of ``u_part0`` and ``u_part1``, and the top's
427.7 to 551.7 ps, with distributor and gatherer leaves at the early end and
the leaf ``clock_leaf_net_6118`` of ``u_cfg_sync.status_core_q`` at the late
end. The ECO rounds as they stood repair no skew.

The first ECO round (as it stood, without a skew repair) estimated setup
-19.8 to +15.3 ps and hold -3.0 to +4.0 ps after its edit. Its route
stopped at once with ``DRT-1231`` on
``gen_lane[1].u_dist.word_entries[336]/SE``; the route step's fallback took
that instance's nets off and routed again, and the router's sweep read
5,229 markers at 80% of the block. A second round was to follow, and the
release run would not have ended in the session, so T29 was stopped there,
at 13:56 UTC. Its final database is the one that the release run's ECO
round starts from.

The skew repair (``flow/common/clock_skew.tcl``, from release 1.2's ECO
rounds) was first tried read-only on T29's final database. Measured with
sign-off's ``clock_arrival::latencies``, as release 1.2's rounds measured
them, the word FIFOs' gated leaves read up to 44 ps later than flat timing
reads them (up to +89.8 ps about the aim against 526.8 ps flat); measured on
the rising edge alone, the top's registers span 428.4 to 551.6 ps, as in flat
timing (427.7 to 551.7). The repair now measures that way. The window -37 to
+57 ps about the partitions' mean register arrival (480.7 ps) takes 68
early leaves (632 registers, at most 15.3 ps early) and one late one.


R11: a second ECO round that cut wide clock leaves, stopped
===========================================================

``make signoff`` with the same arguments on commit 4c0030e, from 15:43 UTC,
with a second round (``make top2-leaves``) after the skew round. Its edit
cut the register leaves wider than 60 um with a clock pin over the slew
limit into groups by x, each group beyond the first with a copy of the
leaf's buffer on the same input net::

    eco: clock leaf eco_clknet_8122, 16 registers over 131.9 um, 86.9 ps at the slow corner, cut into 3 groups
    eco: clock leaf eco_clknet_8123, 20 registers over 156.5 um, 110.5 ps at the slow corner, cut into 3 groups

and its route took two passes to 0 markers, with no DRT-1231. Flat timing of
its final database (the same command as the run's own check, run beside it
on a copy) read::

    FAIL flat hold func slow: WNS -38.0 ps, TNS -127.2 ps (limit 0)
    FAIL flat skew func slow: core_clk skew 146.1 ps over 50255 registers (limit 100), arrivals 443.3 to 589.4 ps
    FAIL flat hold func fast: WNS -46.1 ps, TNS -241.6 ps (limit 0)
    PASS flat setup func slow: WNS 13.0 ps, TNS 0.0 ps (limit 0)

The copies' input net now runs about 140 um without a buffer, from the leaf
buffer's driver to copies at x = 285 to 423 um, so the snapshot registers
arrive up to 589.4 ps, and the round's hold repair, which times the new
clock nets without parasitics, did not see the hold misses that the late
capture makes. R11 was stopped at 16:51 UTC before its sign-off; the round
is taken out of the flow, and the build's final database of the top is the
skew round's again. What the leaf needs is a buffer level of its own in
front of the groups, or its 20 registers placed together.


After R10, on its databases
===========================

The checks that R10 did not reach ran afterwards on the same final
databases: the sign-off command's DRC on the top (``signoff run
signoff/vbe_top_r2.toml --only drc -j 7``) passed, 3 of 3 items, on 344 of
the die's 1,717 windows, with 942,494 markers in 19 rules that stock blocks
break too, which it does not judge; flat IR passed, worst rail 1.353% of
VDD in ``u_part3`` against 3% (``runs/reports/ir_flat_r10.txt``); power by
group gives the partition 58.30 mW against its goal of 59.53 and the top's
own cells and SRAMs 29.89 mW against 30.52
(``runs/reports/power_groups_vbe_*_r10.txt``). None of these is part of a
release run.
