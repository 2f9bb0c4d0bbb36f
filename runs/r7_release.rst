R7 and R8: release 1.2, the top on jemalloc
=============================================

Both are ``make signoff-r12`` in the working checkout with its ``build/`` a
link to a folder under /var/cache, on a new machine of the same kind as
R6's (15 cores, 48 GB), from an empty build folder::

    make signoff-r12 NUM_THREADS=12 SIGNOFF_ARGS=--release SIGNOFF_RECORD=1

The script rebuilds release 1.1's partition on 8 threads, runs release
1.0's top flow on release 1.2's RTL on 12 threads, its three ECO rounds,
the sign-off command on both levels (the top's record rows first, in a run
of their own) and our own checks on the top's final database.

R7
--

R7 ran on commit 1e580c8 (flow code of c854410) from 22:33 UTC on
2026-12-31. Its script lines (``build/signoff_logs/``)::

    === vbe_part to GDS: pass (8790 s)
    === vbe_part views for the top's layout: pass (158 s)
    === release 1.2 sources: pass (0 s)
    === vbe_top 1.2 to global route                 (stopped in placement)

The partition's files equal those of R1 to R6 (first 12 digits of SHA-1):
``routed.odb`` 634727d27048, ``6_final.odb`` a6e26dadace8. Its detailed
route took 1 h 47 min (12 h 59 min of processor time on 8 threads) and
left no marker after its seventh pass; its memory grew from 2.5 GB before
the first pass to 18.1 GB after it and peaked at 21.7 GB (largest resident size). The views for
the top's layout (``build/vbe_part/views_build``):

.. list-table:: R7, the partition's views for the top's layout
   :header-rows: 1

   * - File
     - SHA-1 (first 12 digits)
   * - ``vbe_part.lef``
     - 26bc02eb6e48
   * - ``vbe_part_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 3fadc7a2f82f, 159f647a1368, 720c515eb32c
   * - ``vbe_part_slow.insertion``, ``_typical``, ``_fast``
     - 3586fc89e15e (171.70 ps), 58a06c5a8623 (210.76 ps),
       a944dfc46530 (278.66 ps)

The allocator
~~~~~~~~~~~~~

With this machine about as slow as R6's, the run would not end inside a
session, and the partition's detailed route held 18 to 21 GB for its whole
length, which is why the two detailed routers cannot run side by side.
Two probes ran the same first pass of the partition's detailed route on
R7's ``5_1_grt.odb`` (``detailed_route -droute_end_iter 1``, 6 threads)
beside R7's own route:

- with the C library's allocator limited to two arenas
  (``MALLOC_ARENA_MAX=2``): pin access alone took over 100 minutes of
  processor time against R7's 49, the threads waiting on the arenas'
  locks. Stopped.
- with jemalloc (``LD_PRELOAD`` of Debian's ``libjemalloc2``): pin access
  took 28 min 34 s of processor time (R7: 48 min 50 s); the first pass
  took 3 h 09 min (R7: 3 h 55 min) and 32 min 53 s on 6 contended threads
  (R7: 31 min 37 s on 8); memory was 0.9 GB before the pass (R7: 2.5 GB),
  rose and fell between 3.3 and 13.2 GB in it, peaked at 16.4 GB and was
  2.3 GB after it (R7: 18.1 GB). It gave the same 17,708 markers as R7,
  layer by layer and type by type, and the same counts at every tenth of
  the pass.

So the router's result does not depend on the allocator or the thread
count here, and the memory that stays with the C library's allocator is
freed blocks that it keeps. R7 was stopped at 01:10 UTC, in the top's
placement and the partition's ECO, so that the top could run on jemalloc
(commit 10f88bc, ``flow/common/openroad_jemalloc.sh``). The partition keeps
the C library's allocator, so that it still gives release 1.1's files.

R8
--

R8 ran on commit 10f88bc on R7's build folder from 01:11 UTC, so the
partition to GDS, its views and the top's synthesis and floorplan were up
to date. Its script lines::

    === vbe_part to GDS: pass (1 s)
    === vbe_part views for the top's layout: pass (0 s)
    === release 1.2 sources: pass (0 s)
    === vbe_top 1.2 to global route: pass (2122 s)
    === vbe_part ECO: pass (2307 s)                    (beside the top's flow)
    === vbe_part final views: pass (192 s)             (beside the top's detailed route)
    === SRAM power views: pass (1 s)
    === signoff vbe_part: pass (2031 s)
    === vbe_top 1.2 to GDS: pass (8304 s)             (the partition's sign-off beside it)
    === vbe_top 1.2 ECO, three rounds                 (stopped in the first round's route)


Release 1.1's partition again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its ECO the partition's files again equal those of R1 to R6:
``signoff/final.odb`` 2a4af4d992e9 and ``signoff/final.v`` 6d4e4588ba86.
Its sign-off under the release bars (``signoff run signoff/vbe_part.toml
-j 8 --release``, beside the top's detailed route) gave the same result
lines and the same figures line as R6's
(``runs/reports/signoff_vbe_part_r6.txt``)::

    SIGNOFF PASS vbe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top on jemalloc
~~~~~~~~~~~~~~~~~~~

The top's stages repeated R6's, which ran on the C library's allocator,
figure for figure as far as they are printed:

.. list-table:: R8's top against R6's (12 threads)
   :header-rows: 1

   * - Stage
     - R6 (C library's allocator)
     - R8 (jemalloc)
   * - To global route (placement, tree, global route)
     - 2,587 s, beside the partition's ECO
     - 2,122 s, beside the partition's ECO (synthesis and floorplan up to
       date from R7)
   * - Global route
     - no overflow, 411,981 um; setup repair from -145.0 ps on 87
       endpoints to -69.4 ps on 5; 229 hold buffers
     - no overflow, 411,981 um; 87 endpoints to -69.368 ps on 5 (worst
       ``gen_lane[3].u_dist.pix_in_data[20]``)
   * - Detailed route, first pass
     - 11,902 markers, 49.6 minutes
     - 11,902 markers, 45 min 23 s, 7 h 07 min of processor time; memory
       2.7 GB before the pass and 4.2 GB after it, peak 22.8 GB
   * - Detailed route, later passes
     - 1,395, 686 and 7 markers, none after the fifth pass; 138 minutes
       in all, 27.0 GB peak
     - 1,395 (45 min 42 s), 686 (21 min 35 s) and 7 markers, none after
       the fifth pass; 2 h 05 min 38 s in all, 21 h 03 min of processor
       time, peak 23.2 GB by the router (23.7 GB largest resident size)

The peak of the top's router (23.2 GB on 12 threads, R6: 27.0 GB) is its
routing workers' memory while they run: about 1.7 GB a thread above the
2.7 GB that the router holds before its first pass. On 8 threads that is
about 16 GB, which fits beside the partition's router (21.7 GB in R7,
18.3 GB in its ECO) in the machine's 48 GB. So the release run now lays out the two levels side
by side (commit 200f7a9): the top's flow starts at once on the
partition's views as committed in ``eco/r12_part_views`` (R7's, above),
its detailed route runs on 8 threads beside the partition's on 8, and the
run compares the partition's rebuilt views with the committed ones
(``make r12-part-views-check``). Neither R7 nor R8 ran that schedule.

The top's routed database in R8 (first 12 digits of SHA-1):
``5_2_route.odb`` afbff0090127, ``routed.odb`` (after filler cells)
8bca34a3af28. A run that lays out the same top should give the same
files, the router's result being the same on any thread count and
allocator by R7's probe and R8's passes.

Run time
~~~~~~~~

By R7's and R8's stage times on this machine kind, the order that R8
followed would take about 8 hours: the partition to GDS (2.4 hours), the
top to global route beside the partition's ECO (0.6), the top's detailed
route and final stage beside the partition's sign-off (2.5), three ECO
rounds (about 1.6, by R1 and R2 on faster machines) and the top's
sign-off (about 0.9). Side by side, the top's detailed route starts
about 0.7 hours in and, on 8 threads beside the partition's router, is
estimated to end about 3.4 hours in (21 hours of processor time in R8);
the whole run would then take about 6.5 hours, and under 4 on a machine
as fast as R3's. These are estimates: no run has yet followed that order.

The first ECO round
~~~~~~~~~~~~~~~~~~~

The top's final database (``signoff/final.odb`` f0e0f135b31b,
``final.v`` c3293d53b26a) went into the first ECO round at 04:09 UTC. Its
edit step (``eco/r12_eco_skew.tcl``; lines in
``runs/reports/eco1_edit_r8.txt``) read setup -81.9 ps and hold -18.5 ps
on the final extraction, as R6's flat timing had read on its final
database. The clock skew repair then ran on a routed database for the
first time: the partitions' mean register arrival (the aim) 486.6 ps at
SS, the top's registers on 839 leaves at -54.7 to +51.3 ps about it. It
moved 6 late leaves (8 to 12 registers each, gatherer entries and a lane
of ``gen_lane[1]``) one level up their branch, removed the 6 buffers left
without load, padded no early leaf (the earliest, -54.7 ps, is inside the
window) and left no leaf outside the window; the moved leaves are
predicted at +11.7 to +24.2 ps before wires. The step then buffered one
clock net for slew, inserted 3 slew buffers, resized 186 cells (177 to
another threshold voltage) for setup and inserted 25 hold buffers, and
estimated setup +5.8 ps and hold +4.2 ps on nets without parasitics;
223 nets and 360 more that lost their wires in the incremental global
route went to the route step.

What R7 and R8 do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~

R8 was stopped at 04:17 UTC in the first ECO round's detailed route, so
that the session's work could land within its time. The routed and
extracted result of the skew repair, the second and third rounds, the
top's record and sign-off and the own checks on its final database were
not reached. The
next run starts from an empty build folder and repeats every stage.
