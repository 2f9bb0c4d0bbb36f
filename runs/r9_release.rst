R9: release 1.2 side by side, from an empty build folder
=========================================================

R9 is ``make signoff-r12`` on commit 65b06de, in the working checkout with
its ``build/`` a link to a folder under /var/cache, on a new machine of the
same kind as R6 to R8 (15 cores, 48 GB), from an empty build folder, from
06:24 UTC on 2027-01-01::

    make signoff-r12 NUM_THREADS=12 SIGNOFF_ARGS=--release SIGNOFF_RECORD=1

It is the first run of the side-by-side order (commit 200f7a9): the
partition's chain in a branch on 8 threads, the top's flow at once on the
partition's views as committed in ``eco/r12_part_views``, the top's
detailed route on 8 threads beside the partition's.

Script lines (``build/signoff_logs/``)::

    === release 1.2 sources: pass (0 s)
    === vbe_part to GDS: pass (11386 s)                (branch, from 06:24)
    === vbe_top 1.2 to global route: pass (2604 s)
    === vbe_top 1.2 detailed route                      (from 07:07)
    === vbe_part views for the top's layout: pass (284 s)
    === vbe_part views equal those of release 1.2's top: pass (1 s)
    === vbe_part ECO: pass (3457 s)
    === vbe_part final views: pass (211 s)
    === SRAM power views: pass (0 s)
    === signoff vbe_part                                (from 10:39)
    === signoff vbe_part: pass (1912 s)
    === vbe_top 1.2 detailed route: pass (14911 s)
    === vbe_top 1.2 to GDS                              (laid the top out again from
                                                         synthesis; stopped at 11:18)

The top laid out again
----------------------

At 11:15 the top's final stage found its synthesis's inputs changed and
ran the top's synthesis again, and then its floorplan, which takes the
floorplan's databases off first. The stage hashes of the top's flow
(``flow/vbe_top/top.mk``) are over the contents of their input files, and
release 1.2 gives the top's synthesis its list on make's command line
(``TOP_SYNTH_IN`` in ``eco/r12.mk``). That list was expanded in the make
that calls the top's stages, where the partition's views are still the
build's, so it named the partition's built slow view
(``build/vbe_part/views_build/vbe_part_slow.lib``) and not the committed
copy that the top's synthesis reads. At 06:24 that file did not exist and
the hash left it out; at 09:38 the partition's chain wrote it, and the next
stage that asked whether synthesis was up to date got a new hash. In R8
the build folder held the file from the start, and the orchestration test
of commit 200f7a9 used stub commands that hash nothing, so neither showed
it.

The run was stopped at 11:18 UTC, in the floorplan. The commit of this
record names the committed view in the list (``R12_SYNTH_PART_LIB``) and adds
``make r12-inputs-check``, which reads ``make -n r12-top-final`` and fails
if any stage of the top up to its final one hashes a view that the
partition's flow writes; ``make r12-inputs-selftest`` gives synthesis the
built view again, and the check fails on it as it should. Both are in CI,
and the release run checks the inputs before the top's flow.

R9 went on from the top's final stage (``build/r9_resume/resume.sh``, not
committed): the same sub-make commands as ``make r12-top-final`` and
``make r12-top-eco3``, each with ``make -o`` on the stage before it, so
that the stages whose stamps the stopped run had begun to redo were not
made again. The floorplan's databases that the stopped run had taken off
are read by no later stage. The synthesis netlist that the stopped run
wrote again (``synth.v``, what sign-off reads as ``files.synth``) is the
same file as the one that the layout came from: SHA-256 3593e7960dd0...,
as the gate-level probe below recorded it at 07:40 in its
``report.json``. The routed database that the final stage reads is the same
file as R8's (below).
The resumed steps' lines (``build/signoff_logs/r9_resume.log``)::

    === vbe_top 1.2 to GDS (resumed): pass (586 s)     (from 11:19)
    === vbe_top 1.2 ECO, three rounds (resumed)         (from 11:29)

The top's final database is again the same file as R8's:
``signoff/final.odb`` f0e0f135b31b, ``final.v`` c3293d53b26a.

The first ECO round
~~~~~~~~~~~~~~~~~~~

Its edit step (11:29 to 11:36) printed the same lines as R8's
(``runs/reports/eco1_edit_r8.txt``): setup -81.9 ps and hold -18.5 ps on
the final extraction; the same aim, 486.6 ps at SS, and the top's
registers on 839 leaves at -54.7 to +51.3 ps about it; the same 6 late
leaves of ``gen_lane[1]``'s gatherer moved one level up, none padded, none
left outside the window; then one clock net buffered for slew, and an
estimate of setup +5.8 ps and hold +4.2 ps; 223 + 360 nets to route again.

The route step's first attempt (12 threads, 11:36 to 11:55) took 2 min 58
s for pin access, and its first pass stopped between 80 and 90% with
DRT-1231: a new cell had taken the last access point of the scan input of
an untouched neighbour, ``gen_lane[2].u_dist.word_entries[93]``. The step
listed it and stopped, and the recipe started the step again from the
edited database with that instance's wires taken off (``eco/r12.mk``,
``eco/r12_eco_route.tcl``). The second attempt (11:55 to 12:34) left
1,035, 20, 24 and 0 markers after its four passes (the first 17 min 53 s,
peak 21.9 GB) and ended with no marker on the 583 nets routed again
(FLW-0935); the round's final report and GDS followed, and the round
ended at 12:45.

Flat timing and skew on the round's database (``make flat-timing``, on a
copy taken out of ``signoff/`` before the second round could replace it;
``final.odb`` b1b171562e4c; ``runs/reports/flat_timing_r12_eco1_r9.txt``),
against R6's on the final database before the rounds:

.. list-table:: Flat timing, first ECO round (R9) against the final database (R6)
   :header-rows: 1

   * - Figure
     - R6, before the rounds
     - R9, after the first round
   * - core_clk skew, SS
     - 106.0 ps (431.3 to 537.3 ps)
     - 103.7 ps (431.5 to 535.2 ps), limit 100
   * - core_clk skew, FF
     - 68.3 ps
     - 68.3 ps
   * - setup, func, SS
     - -81.8 ps
     - -93.2 ps, TNS -175.7 ps (3 endpoints)
   * - hold, func, SS and FF
     - -18.6 and -12.6 ps
     - +4.9 and +1.0 ps
   * - shift, setup and hold
     - pass (hold +5.3 ps SS, +1.5 ps FF)
     - pass (hold +26.9 ps SS, +4.1 ps FF)

The skew repair brought the top's late leaves in: the top's registers now
lie from 431.5 to 525.6 ps, -55.1 to +39.0 ps about the aim of 486.6 ps. But
the late end is now a partition's register, ``u_part1``'s at 535.2 ps
(+48.6 ps), and the partitions' registers lie from -39.1 ps (``u_part3``)
to +48.6 ps: the window of -55 to +40 ps rested on R5's estimate after the
tree, -42 to +30 ps, and cannot give 100 ps or less on the routed top. Each
partition's registers span about 68 ps, and the partitions' clock pins
reach them up to 20 ps apart. The commit of this record sets the window's
early bound to -46 ps (``eco/r12_skew.mk``; specification, section Core
clock skew in the new layout), which keeps the flat skew at most 94.6 ps
while the partitions' registers stay where R9 measured them; no run has
used it yet.

Setup got worse than the round's estimate (+5.8 ps on nets without
parasitics): three endpoints fail, all ``gen_lane[3].u_dist.pix_in_data``
bits from ``word_read_select[1]``, the worst -93.2 ps, through a repeater
pair on a long net (``wire13469`` BUFx2, 49.8 ps, then ``wire12531``
BUFx12f, 230.4 ps). The same distributor endpoint led setup at global
route in R6 and R8. The second round, which repairs on this
extraction, began at 12:45 with the old window and was still running when
this record was committed.

The partition
-------------

The partition's files equal those of R1 to R8 (first 12 digits of SHA-1):
``routed.odb`` 634727d27048 and ``6_final.odb`` a6e26dadace8 after its
flow, ``signoff/final.odb`` 2a4af4d992e9 and ``signoff/final.v``
6d4e4588ba86 after its ECO. ``make r12-part-views-check`` compared the
seven views that the partition's flow wrote for the top's layout with the
copies in ``eco/r12_part_views`` that the top had been built on: all seven
equal, byte for byte. This is the first run in which the top's layout did
not wait for the partition's.

Its detailed route took 2 h 28 min (R7, alone: 1 h 47 min) and 15 h 12 min
of processor time (R7: 12 h 59 min) beside the top's router, with the same
passes as R7: 17,708, 2,131, 1,444, 14, 1, 1 and 0 markers; peak 21.1 GB.
The partition's flow to GDS took 11,386 s (R7, alone: 8,790 s) and its ECO
3,457 s (R8: 2,307 s), beside the top's detailed route.

Its sign-off under the release bars (``signoff run signoff/vbe_part.toml
-j 8 --release``, beside the top's detailed route, 1,912 s) gave the same
result lines and the same figures line as R6 and R8
(``runs/reports/signoff_vbe_part_r9.txt``)::

    SIGNOFF PASS vbe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top
-------

The top's flow repeated R6's and R8's figures through global route: no
overflow, 411,981 um (``5_1_grt.odb`` 35c00ef4ff3d). Its stages took 2,604
s to global route (R8: 2,122 s), 20 min of it in global route with its
repairs.

Its detailed route on 8 threads, with jemalloc, beside the partition's
router and then beside the partition's ECO and sign-off:

.. list-table:: The top's detailed route, R9 (8 threads) against R8 (12 threads)
   :header-rows: 1

   * - Pass
     - Markers after it
     - R9 time (processor time)
     - R8 time
   * - first
     - 11,902
     - 1 h 07 min 50 s (8 h 03 min)
     - 45 min 23 s
   * - second
     - 1,395
     - 1 h 56 min 28 s (12 h 58 min)
     - 45 min 42 s
   * - third
     - 686
     - 38 min 09 s (4 h 12 min)
     - 21 min 35 s
   * - fourth
     - 7
     - 19 min 37 s (2 h 02 min)
     - .
   * - fifth
     - 0
     - 39 s
     - .
   * - all, with pin access
     - 0
     - 4 h 02 min 46 s (27 h 16 min)
     - 2 h 05 min 38 s (21 h 03 min)

The markers after each pass are R8's and R6's, and the routed database is
the same file as R8's: ``5_2_route.odb`` afbff0090127 and ``routed.odb``
(after filler cells) 8bca34a3af28.

The router's peak was 22.5 GB on 8 threads (R8: 23.2 GB on 12), so the
estimate behind the side-by-side order, about 1.7 GB a thread above
2.7 GB, was wrong: the peak comes from a few routing workers of the first
and second passes that hold 15 to 18 GB each for up to 24 minutes (the
first pass's 30 to 40% and 80 to 90% steps), not from the thread count.
The two routers' processes held up to 41.8 GB together (08:18, 08:47 and
09:16 UTC, each time with 4 GB of the machine's 47 left, sampled every 20
seconds by ``ps``). A 16 GB swap file was added at 08:22 as a guard
(``swapon``, outside the repository); it was never used.

Gate-level runs of the bench on the synthesized netlist
--------------------------------------------------------

While the routers ran, ``signoff run --only gatesim`` on a copy of
``signoff/vbe_top_r12.toml`` whose partition views point at
``eco/r12_part_views`` (equal to the built ones, above) ran the twelve
bench runs on R9's synthesized top netlist from three random starts and
from all ones: all twelve pass, among them ``first_stripe``,
``ahb_release``, ``snapshot_resets`` and ``round_robin``
(``runs/reports/gatesim_synth_r9.txt``). The final netlist's half of the
check failed for want of the final database, which did not yet exist; the
gate-level runs of the final netlist are part of the top's sign-off.

Run time
--------

R9 is the first run of the side-by-side order, and it shows that the
order does not fit a session on this machine kind:

- The partition's chain took 4 h 47 min (06:24 to 11:11 UTC): to GDS
  3 h 10 min, its views and their check 5 min, its ECO 58 min, its final
  views 4 min and its sign-off 32 min, each beside the top's flow.
- The top reached the end of its detailed route after 4 h 51 min (2,604 s
  to global route and 14,911 s of detailed route). On 8 threads beside
  the partition's router its router took 27 h 16 min of processor time
  against 21 h 03 min on 12 threads in R8, and the partition's took 15 h
  12 min against 12 h 59 min alone in R7: side by side, each router needs
  17 to 30% more processor time. After the partition's router ended at
  09:34, the top's ran on for 1 h 41 min on 8 threads while the machine's
  load stayed between 5 and 10 of its 15 cores.
- The top's routed database is the same file as R8's (``5_2_route.odb``
  afbff0090127, ``routed.odb`` 8bca34a3af28), so the router's result does
  not depend on its thread count or on the other work on the machine.

What remains after the top's detailed route is its final stage (R8: 766
s), three ECO rounds (R1 and R2: 5,713 and 5,827 s on faster machines, on
8 threads), the top's record and sign-off runs (R2: 2,382 s for the
sign-off on a faster machine) and the own checks beside them. The
partition's flow to GDS ran 1.75 times as long on R7's machine as in R2
(8,790 against 5,024 s, both alone on 8 threads). Scaled by that, R9's
remaining steps take about 4 to 4.5 hours, so the whole run would take
about 9 to 9.5 hours on this machine, against the estimate of 6.5 in
record R7 (section Run time), which took the top's router on 8 threads
beside the partition's to be as fast as on 12 threads alone. On a machine
as fast as R3's (partition to GDS in 4,042 s) the same order would take
about 4.5 hours. These are estimates from R9's measured steps and the
ratios above.

No order of the steps fits six hours on this machine. The top's own
steps alone come to about 6.5 hours here: to global route (R8: 0.6 hours),
its detailed route on 12 threads with no other router beside it (R8: 2.1
hours), its final stage (0.2), three ECO rounds (about 2.5, scaled from R1
and R2) and its record and sign-off runs (about 1.5, scaled from R2's
sign-off). Most of the detailed route's time and all of its memory peak
are in a few routing workers: in the first pass the steps from 30 to 40%
and from 80 to 90% took 12 and 24 minutes and the router held 18.7 and
20.7 GB, against about 5 GB between them, and the ECO round's first pass,
which sweeps the whole block, held 21.9 GB at its peak. Which workers
those are was not traced in this run. A first look at where the router
has most to do (``scripts/tile_density.py`` on R9's ``routed.odb``, 25 um
tiles): the top's own logic sits in the centre, x = 400 to 625 um, where a
column of tiles holds up to 78,216 instance pins against about 2,700 over a
partition; the densest tile, x = 500 to 525 um and y = 75 to 100 um, holds
4,718 instances and 17,570 pins with 66% of its area in cells (fill, tap
and decap cells left out), and the next ones 35 to 50%
(``runs/reports/tile_density_r9.txt``). Whether those tiles are the slow
workers is not yet shown.
