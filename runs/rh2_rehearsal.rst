=================================================================
RH2, P18 and T25: release 2.0's first whole run and what it showed
=================================================================

RH2: the release run rehearsed on a clean clone
===============================================

Commit 8110171 (the height cut), cloned into a fresh folder with an empty
HOME and an empty ``build/``, and run as the release run is run::

    make signoff NUM_THREADS=12 "SIGNOFF_ARGS=--release --record"

It started at 20:39:55 UTC. The clone was brought to 199677d during the
run; that commit changed only the sign-off configurations' goals and our
own checks, which no flow stage reads. The run was stopped by the end of
the session at 01:48, five hours and eight minutes in, in the first
optimization pass of the top's detailed route, so it reached no sign-off.
Its script lines::

    === vbe_part 2.0 to GDS: pass (6374 s)
    === vbe_part 2.0 views for the top's layout: pass (152 s)
    === branch partition_eco started, log build/signoff_logs/partition_eco.log
    === vbe_top 2.0 to global route: pass (2818 s)
    === vbe_part 2.0 ECO: FAIL (4694 s)
    === branch partition_eco joined
    === branch partition_signoff started, log build/signoff_logs/partition_signoff.log
    === vbe_top 2.0 to GDS
    (stopped in detailed route)

Partition
---------

The height cut, 190.512 by 149.040 um, to GDS in 106 minutes on 12
threads, 75 of them in detailed route (P16 at the width cut: 43)::

    [INFO DRT-0199]   Number of violations = 16940.   (first pass, 20 min)
    [INFO DRT-0199]   Number of violations = 2072.    (23 min)
    [INFO DRT-0199]   Number of violations = 1270.    (19 min)
    [INFO DRT-0199]   Number of violations = 37.      (10 min)
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:42:25, elapsed time = 01:15:15, memory = 18440.83 (MB), peak = 21782.79 (MB)

After the first pass, 10,929 of the 16,940 markers were on M2 (end-of-line
keep-out 4,590, rechecks 4,208, shorts 1,398). The global route had left
32% of M2 and 30% of M3 in use against 11%, 7% and 4% of M4, M5 and M6,
and the detailed route laid 77 mm of wire on M2 and 115 mm on M3 against
41, 19 and 11 mm on M4 to M6. Placement (HPWL 200,830 um), scan order
(9,327 links within one leaf, 811 between leaves, 196 further up, 3
lockups), 81 hold buffers at the tree and 119 at global route, no
overflow.

The final database before the ECO had setup -1.3 ps at SS and hold +1.7
ps at FF (the flow's own final report). Setup missed on one path alone,
``g_vbox[1].u_vbox/u_sched_fifo/read_ptr[1]`` through a BUFx10 with a
fanout of 88 (75.7 fF) and a 121 ps NOR2x1 to ``next_column[3]``; every
other endpoint had +24.9 ps or more. The partition's spare cells pass
their check on the routed database: 25 groups, 425 cells, 0.629% of the
cell area, worst register 31.0 um from a group
(``runs/reports/spares_vbe_part_rh2.csv``).

The partition's ECO failed. It moved the eight SRAM clock buffers of the
north row 13 to 15 um inside the core (release 1.1's edge keep-out), which
took the wires off the tree's level-2 nets that feed them. Its first
detailed route stopped with DRT-1231 on the scan enable pin of an
unrelated flop; the fallback then took the wires off every net of that
flop, the scan enable net among them, and the second route went through
the whole block (16,771 markers after its first pass) and ended with 46
markers, all on nets that the ECO had routed again (SRAM clock nets
against VDD, a level-2 clock net, the repaired setup path)::

    [INFO FLW-0935] eco: 46 router markers, 46 of them on the 21 nets routed again
    Error: eco_route.tcl, 116 eco: 46 router markers left, 46 of them on the ECO's own nets and cells

Before the run failed there, a trial of the ECO's edit step alone on the
same database with ``VBE_ECO_SETUP_MARGIN=15`` repaired setup to +18.9 ps
and hold to +5.0 ps on the final report's parasitics (15 nets to route
again); at a margin of 0, the flow's setting, the edit step left +2.1 ps,
under the specification's +10 ps.

Top
---

The top at 1,007.100 by 169.290 um reached global route in 47 minutes,
22 of them in global route, which needed 37 extra iterations and took the
non-default rule off the clock trunk net of u_part1 before it reached no
overflow. Its overflow stood in one column of gcells at x = 402.4 to 403.0
um, y = 80.9 to 89.5 um: the pins of u_part1 around its clock pin. The
first pass of the detailed route took 66 minutes and ended with 12,359
markers (release 1.1's T7: 11,875 in a whole route of 78 minutes); it
stalled four times, for 6, 10, 16 and 22 minutes, at 10 to 20%, 30 to 40%,
60 to 70% and 80 to 90%.

Three causes were found on the databases:

- The spare cell lattice at the top has a 60 um pitch centred on the core,
  so its middle line runs through the partitions' clock pins at y = 84.6
  um. Its points inside the partitions moved to the nearest free sites,
  which are the channels right in front of the partitions' pin fields:
  spare_1 at (205.6, 84.5) um before u_part0's pins, spare_7 at (406.1,
  84.6) between u_part1's pins and u_out0's, spare_17 at (603.7, 84.4)
  before u_part2's and spare_20 at (803.5, 84.4) before u_part3's. Four
  groups of 17 cells took sites and lower tracks that the pins' nets need.
- u_part1's pins (x = 402.784 to 403.024 um) lie in a column of global
  route cells, 0.57 um wide from x = 402.42 um, that is wholly inside the
  partition and so has no capacity; the overflow stood there. The other
  three partitions' pin columns reach into the channel.
- The top's stages ran on 8 threads, not 12: release 2.0's top takes
  release 1.1's ``TOP_THREADS``, which is 8 whatever ``NUM_THREADS`` says.

Fixes, all for the next run:

- ``flow/common/spare_cells.tcl`` keeps groups ``VBE_SPARE_PIN_KEEPOUT``
  um from the pins of the macros in ``VBE_SPARE_PIN_KEEPOUT_MASTERS``; the
  top sets 10 um around each partition's pins. The partition's groups are
  unchanged (it sets neither).
- ``TOP2_THREADS`` follows ``NUM_THREADS``.
- The top's ECO rounds repair setup with 15 ps of margin, not 5.
- The partition's SRAM clock buffers go 15 um inside the core at the tree
  stage (``flow/vbe_part_r2/post_cts.tcl``), before the repair and its
  legalization, and its ECO moves none (``VBE_ECO_EDGE_KEEPOUT=0``).
- The partition's ECO repairs setup to +15 ps (``VBE_ECO_SETUP_MARGIN=15``).
- The partition's global route takes more of M2 and M3 out of the
  router's capacity (0.55 and 0.45 against the platform's 0.25, 0.15 on
  M4 to M6; ``flow/vbe_part_r2/global_route_pre.tcl``), set before global
  route so that placement is unchanged.

P18: the partition's ECO route again, on its own
================================================

The partition's ECO was run again by itself on RH2's final database, with
``VBE_ECO_SETUP_MARGIN=15`` (the edit step as in the trial above). Its
first detailed route stopped with the same DRT-1231 on the scan enable pin
of ``g_vbox[0].u_vbox/u_in_fifo/storage[332]``, a flop that the edit did
not touch and that has no changed net beside it. The run was stopped
there, before the fallback. What makes the router refuse that pin after
an ECO is not known; the fallback that takes the wires off every net of
the refused pin (the scan enable net and the clock net among them) is what
turns a local repair into a route of the whole block, and it stays the
open item of the partition's ECO.

T25: the top again, with the spare groups kept off the partitions' pins
======================================================================

The top was built again from synthesis in the RH2 clone, on RH2's
partition views, with the pin keep-out of the spare groups (10 um around
the pins of each partition) and on 12 threads. Synthesis to global route
took about 45 minutes and global route 21 of them: the overflow stood in
the same gcell column inside u_part1 and the router again took the
non-default rule off ``clock_trunk_u_part1_2_net``. The scan order used
12 lockup latches. The first pass of the detailed route took 41 min 40 s
and ended with 12,029 markers (RH2 on 8 threads: 66 min 30 s, 12,359
markers), with the same CPU time as RH2's, so the gain came from the
threads and not from the moved spare groups. The run was stopped by the
end of the session in the detailed route's next pass, so it reached no
sign-off.

Open after T25: the pins of u_part1 lie in a gcell column wholly inside
the partition (a shift of u_part1 and u_part2 by a fraction of a gcell is
the candidate and is not yet tried), and the time of the whole release
run, estimated from RH2 and T25 at 330 to 360 minutes on 12 threads,
which is at or over the six hours that the run is given.
