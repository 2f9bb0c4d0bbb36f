R4, R5 and R6: release 1.2 with the sender in one rotation
==========================================================

All three are ``make signoff-r12`` on the flow code of their commit, in the
working checkout with its ``build/`` a link to a folder under /var/cache,
on machines of one kind (15 cores, 48 GB)::

    make signoff-r12 NUM_THREADS=12 SIGNOFF_ARGS=--release SIGNOFF_RECORD=1

The script rebuilds release 1.1's partition on 8 threads, runs release
1.0's top flow on release 1.2's RTL on 12 threads, its three ECO rounds,
the sign-off command on both levels (the top's record rows first, in a run
of their own) and our own checks on the top's final database.

R4: stopped by the end of its session
-------------------------------------

R4 ran on commit 1a04216 (the sender in one rotation). Its session ended
while the top's flow was past its tree stage, and its log went with that
session's processes. What R4 did is read off the stages that R5, started
on the same build folder, found up to date: the partition to GDS, its
views for the top's layout and its ECO, and the top's synthesis,
floorplan, placement and tree. R4 gives no figure in this record.

R5: stopped by a restart of the machine
---------------------------------------

R5 ran on commit 1a04216, on R4's build folder, from 03:47 UTC on
2026-12-31. Its script lines before it stopped::

    === vbe_part to GDS: pass
    === vbe_part views for the top's layout: pass
    === vbe_part ECO: pass
    === release 1.2 sources: pass
    === vbe_top 1.2 to global route: pass (1220 s)

The top's detailed route had reached 10% of its first pass (196 markers)
and the partition's sign-off branch had passed the crossings check when
the machine was restarted at about 04:35, which ended every process and
the build folder with it.

Before the detailed route, the top's tree was judged by the flat timing
estimate (``make flat-timing-estimate`` on the top's ``4_cts.odb``, the
partitions' final views, placement parasitics), since R3's final database
had read 112.3 ps of core_clk skew at SS against the limit of 100 ps:

.. list-table:: R5, flat estimate after the top's tree
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - core_clk skew over 50,255 registers
     - 114.5 ps (arrivals 489.0 to 603.5 ps)
     - 82.5 ps
   * - the top's registers
     - 493.7 to 603.5 ps (mean 535.8)
     - .
   * - the partitions' registers
     - 489.0 to 560.9 ps
     - .
   * - setup, hold
     - -0.7 ps, +12.8 ps
     - hold +2.3 ps

The latest 57 registers are ``gen_lane[1].u_gather`` entries
(``receive_data``, ``receive_start``) at 590 ps and later. They hang below
buffers that the tree step put on long leaf nets (the top's leaf slew
setting) of the gated gatherer entries, whose branch points the tree
builder had placed 30 to 40 um away; the tap
``gen_lane[1].u_gather/gates1#1`` (304 registers) spread 109.3 ps by
itself at that stage. The neighbours on shorter branches of the same tap
came about 40 ps before the mean.

The repair: each of release 1.2's ECO rounds now first moves the top's
late register leaves up their own branch (``eco/r12_clock_skew.tcl``,
``eco/r12_skew.mk``, commit c854410). It was tried on R5's ``4_cts.odb``
outside the flow, with placement parasitics: 6 leaves moved, the top's
registers predicted at -38.8 to +36.8 ps about the partitions' mean
register arrival of 530.8 ps, against -38.8 to +70.4 before. The whole
edit step with the repair on the same database ran to its end (23 leaves
moved, 21 buffers removed, setup +6.1 ps and hold +4.0 ps by the step's
estimate, 185 nets to route again). Neither try routed or extracted
anything, so they predict; R6 measures.

A probe of sign-off's bench on release 1.2's RTL in the same session
(``signoff run signoff/vbe_top_r12.toml --only bench -j 3``, 213 s)::

    PASS 16 of 16 (s_axis_tready 13,367 ps after the core reset,
    23,079 ps after the fabric reset; 4 pixels a cycle)

R6
--

R6 ran on commit c854410 on a new machine with an empty build folder,
from 04:41 UTC on 2026-12-31. A continuous-integration run of the same
commit on a clean clone (``.ci/run`` with ``CI_THREADS=6``, 37 passed, 0
failed, 68 minutes) shared the machine with it for its first 68 minutes.
The script's lines (``build/signoff_logs/`` for the branches)::

    === vbe_part to GDS: pass (7919 s)
    === vbe_part views for the top's layout: pass (153 s)
    === release 1.2 sources: pass (0 s)
    === vbe_top 1.2 to global route: pass (2587 s)
    === vbe_part ECO: pass (2283 s)                    (beside the top's flow)
    === vbe_part final views: pass (176 s)             (beside the top's detailed route)
    === SRAM power views: pass (2 s)
    === signoff vbe_part: pass (2030 s)

This machine ran slower than R3's: the partition to GDS took 7,919 s
against 4,042 s and the top to global route 2,587 s against 1,558 s.

Release 1.1's partition again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's files equal those of R1 to R3 (first 12 digits of SHA-1):
``routed.odb`` 634727d27048, ``6_final.odb`` a6e26dadace8, after its ECO
``signoff/final.odb`` 2a4af4d992e9 and ``signoff/final.v`` 6d4e4588ba86.
Its sign-off under the release bars (``signoff run signoff/vbe_part.toml
-j 8 --release``, beside the top's detailed route; all result lines in
``runs/reports/signoff_vbe_part_r6.txt``)::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_cycle=4 bench_window_start_ns=1123.2 bench_window_end_ns=7973.1
      synth_cells=48246 die_area_um2=29268 core_area_um2=28530 cell_area_um2=8036.9
      wire_length_um=2.5956e+05 power_mw=59.531 period_ns=0.8417 setup_slack_ns=0.023504
      hold_slack_ns=0.002216 timed_endpoints=43226 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS vbe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top on release 1.2's RTL with the sender in one rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: R6's top by stage (12 threads)
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis, floorplan, placement, tree
     - 1.5, 2.3, 10.5 and 8.5 minutes
   * - Global route
     - no overflow, 411,981 um; setup repair from -145.0 ps on 87
       endpoints to -69.4 ps on 5 (worst
       ``gen_lane[3].u_dist.pix_in_data[20]``, the distributor's path that
       also bound in T26 and R3, there -24.9 ps); 229 hold buffers, hold
       +10.0 ps by the flow's estimate
   * - Scan chains 8, 9, 10 (scan shift check on the global-route
       netlist, written by ``write_verilog`` from ``5_1_grt.odb``)
     - 4,454 true, 4,454 true and 679 inverted (R3 with the first sender:
       4,456, 4,456 and 679; release 1.1: 4,454, 4,453 and 674); all 11
       chains shift a 192-bit pattern through (11 passed, 638 s,
       ``runs/reports/scan_shift_r12_grt_r6.txt``)
   * - Detailed route
     - 138 minutes (R3: 4,110 s), 27.0 GB peak; 11,902 markers after the first pass
       (49.6 minutes, the partition's sign-off beside it), then 1,395,
       686 and 7, and none after the fifth pass (guides tiles)

The flat estimate on R6's ``4_cts.odb`` (``make flat-timing-estimate``,
lines in ``runs/reports/flat_estimate_r12_cts_r6.txt``) gave R5's func
figures: setup -0.7 ps and hold +12.8 ps at SS, hold +2.3 ps at
FF, core_clk skew 114.5 ps at SS (arrivals 489.0 to 603.5 ps) and 82.5 ps
at FF over 50,255 registers. R5's databases are lost, so the two trees
are compared by these figures only, not by their files.

The top's routed database, with the layers that the flow's final picture
shows: ``runs/vbe_top_r12_r6_routed.png`` (from
the final report's ``final_all`` picture, scaled down).

The top's final database before the ECO rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's final stage ended at 10:18 UTC. Its files were copied aside and
judged by the own check flat timing and skew (``make flat-timing``, lines
in ``runs/reports/flat_timing_r12_final_r6.txt``), beside the first ECO
round's start:

.. list-table:: R6, flat timing before the ECO rounds (func)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup
     - -81.8 ps (TNS -1,357.1 ps)
     - +173.4 ps
   * - hold
     - -18.6 ps
     - -12.6 ps
   * - core_clk skew over 50,255 registers
     - 106.0 ps (arrivals 431.3 to 537.3 ps, mean 500.5 ps, -69.2 / +36.8)
     - 68.3 ps

Shift mode passes at both corners (hold +5.3 ps at SS, +1.5 ps at FF).
After routing the early side binds: the late registers of the estimate
came in, and the skew repair's window (-55 to +40 ps about the partitions'
mean register arrival) now has early leaves to pad.

What R6 does not show
~~~~~~~~~~~~~~~~~~~~~

The session's time ran out as the first ECO round started, so R6 has no
ECO round (and so no run of the skew repair on a routed database), no
record or sign-off of the top and no own check on a final database of the
release. The next run starts from an empty build folder and repeats
every stage.

