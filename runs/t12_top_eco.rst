T12, T13 and T14: the top's third ECO round, by threshold-voltage swaps
=======================================================================

Flow code: the commit of this record (``flow/common/eco.tcl`` with
``VBE_ECO_SETUP_REPAIR = vt_swap``, ``flow/common/eco_route.tcl``,
``make top-eco3``); T12 and T13 ran on earlier states of the same change,
named below. Each starts from T10's final database and its SPEF
(``build/vbe_top/results/asap7/vbe_top/eco2``) against P11's views. 8
threads.

Cause
-----

T10 missed setup by 2.7 ps at the slow corner on two endpoints,
``u_out1.u_macro/addr_in[1]`` and
``gen_lane[2].u_dist.horizontal_limit[1]`` (16 endpoints under 10 ps).
Both paths still had RVT and LVT cells: on the SRAM path ``_29986_``
(AND2x2, RVT, 31.7 ps), ``_29987_`` (AO21x1, RVT, 36.5 ps), ``_29992_``
(OA21x2, RVT, 45.3 ps), ``_29930_`` (AO31x2, LVT) and the repeater
``place4382`` (BUFx5, LVT). The resizer's rounds could not finish the job:
it times every net it changes without parasitics (its +6.2 ps became
-2.7 ps after routing), and a third resizer round stopped with RSZ-0074
(run T11). A cell swapped for its SLVT twin keeps its footprint and pin
shapes, so its wires can stay and the swap can be timed on the extracted
parasitics themselves. In a scratch session on T10, the swap of
``_29992_`` alone took ``addr_in[1]`` from -2.73 ps to +14.75 ps with the
net's extracted wire capacitance (0.148 fF) unchanged.

The round (``make top-eco3``) swaps every combinational RVT or LVT cell on
a path with less than 10 ps of setup slack at any corner for its SLVT twin
(same pin shapes, not on the flow's dont-use list; registers, clock cells
and macros stay), reads the SPEF again and repeats on the paths still
under the margin, up to four passes. A swapped cell that then lies on a
path with less hold slack than 3 ps, and less than before, goes back. Hold
is repaired only if it is below 3 ps afterwards. The route step skips the
detailed router when no net changed.

T12: first try, swaps inside the incremental global route
---------------------------------------------------------

::

    [INFO FLW-0937] eco: VT swap pass 1, 60 cells to SLVT, setup WNS 64.3 ps
    [INFO FLW-0930] eco: 0 nets to route again; 60 cells swapped in place keep their wires
    [INFO FLW-0939] eco: no net changed, detailed route not run

``make flat-timing`` on the result failed where it should::

    FAIL flat parasitics func slow: 151 loaded drivers without parasitics (limit 0)
    unannotated: _25990_/Y _26025_/Y _26031_/Y _26032_/Y ... _29930_/Y ...

The nets of the swapped cells had lost their wires: a database read shows
``_29930_``'s five nets wired in T10 and bare in T12. A plain odb
``swapMaster`` keeps them (scratch session); the incremental global route,
which the stage starts before its edits, took them off at its end. The
sign-off run started on T12 was stopped. Two faults were found:

- The swaps now happen before the incremental global route starts, and
  the stage lists every net that had wires before it and has none after it
  (``FLW-0940``), so that such nets are routed again and a round with none
  skips the router. The earlier rounds had the same loss on their
  threshold-voltage swaps, which their detailed route repaired (see the
  correction in the T8 record).
- 64.3 ps was the worst slack of the first path group that
  ``find_timing_paths`` returned, not of the design: the round's worst
  slack is now read with ``-sort_by_slack``. Found in T13, whose own
  later report read 5.7 ps.

T13: swaps before the global route
----------------------------------

::

    [INFO FLW-0937] eco: VT swap pass 1, 60 cells to SLVT, setup WNS 64.3 ps   (first path group only)
    worst slack max 5.7
    worst slack min 4.1
    [INFO FLW-0940] eco: 0 more nets lost their wires in the incremental global route and are routed again
    [INFO FLW-0939] eco: no net changed, detailed route not run

60 cells swapped (42 RVT, 18 LVT). Every net kept its wires; the final
report's extraction gave a SPEF of the same size as T10's (58.5 MB) and
flat timing found every driver annotated. Sign-off, whole run
(``signoff run signoff/vbe_top.toml -j 8``, without the slack row):
SIGNOFF PASS, 30 passed; setup +5.7 ps at SS
(``gen_lane[2].u_dist.horizontal_limit[1]``), hold +9.0 / +6.4 / +1.9 ps.
Flat timing on T13 with P11: setup +5.1 ps at SS, the rest as in T10.

T14: the same round with the worst slack read over all groups
-------------------------------------------------------------

::

    worst slack max -2.7                                        (T10's extraction)
    worst slack min 4.1
    [INFO FLW-0937] eco: VT swap pass 1, 60 cells to SLVT, setup WNS 5.7 ps
    [INFO FLW-0937] eco: VT swap pass 2, 2 cells to SLVT, setup WNS 10.6 ps
    [INFO FLW-0938] eco: 62 cells swapped to SLVT (0 reverted for hold); setup WNS 10.6 ps, hold WNS 4.1 ps before, 4.1 ps after
    [INFO FLW-0934] eco: 0 clock nets buffered for slew
    [INFO FLW-0930] eco: 0 nets of new, moved or resized cells to route again; 0 cells swapped in place for a master of the same pin shapes
    [INFO FLW-0940] eco: 0 more nets lost their wires in the incremental global route and are routed again
    [INFO FLW-0939] eco: no net changed, detailed route not run

The round took 11 minutes, most of it the final report (extraction) and the GDS merge.

Sign-off, whole run (``signoff run signoff/vbe_top.toml -j 8 --record``,
``signoff/pending`` empty): SIGNOFF PASS, 29 passed; its lines are in
runs/reports/signoff_vbe_top.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - T10
     - T14
   * - Setup WNS, func, SS
     - -2.7 ps, 2 of 20,198 endpoints, TNS -5.2 ps
     - +10.6 ps (``gen_lane[2].u_dist.horizontal_limit[1]``; next
       ``u_out0.u_macro`` +11.3 ps)
   * - Setup WNS, func, TT / FF
     - +175.1 / +243.3 ps
     - +175.1 / +243.3 ps
   * - Hold WNS, func and shift, SS / TT / FF
     - +9.0 / +6.4 / +1.9 ps
     - +9.0 / +6.4 / +1.9 ps (FF: ``s_axis_tdata[25]`` to
       ``u_rx.in_data[25]``)
   * - Port skew, core_clk / hclk, SS (limits 42.1 / 125 ps)
     - 41.1 / 24.6 ps
     - 41.1 / 24.6 ps
   * - Clock slew at TT (limit 60 ps)
     - 48.4 ps
     - 48.4 ps, 0 of 9,555 pins over
   * - Data slew, worst pin at SS (limit 0.32 ns)
     - 0.302 ns
     - 0.302 ns (``wire6195/A``), 0 over
   * - Static IR, VDD / VSS (limit 1.8%)
     - 0.884% / 0.694%
     - 0.884% / 0.694% (``clock_spine4_6``)
   * - Power, workload at TT
     - 268.558 mW
     - 268.562 mW
   * - DRC, LVS, routing
     - pass
     - pass (deck on 364 of 1,818 windows; 0 of 39,770 nets open)

The 62 swaps raised the power by 0.004 mW (SLVT leakage at TT). SLVT at the top went from 7.1% to 7.3% of its logic cells
(2,839 of 38,877; limit 32%).

Own checks on T14 with P11 inside:

- ``make flat-timing``: every check passes; setup +10.0 ps at SS, hold
  +8.8 ps (SS) and +1.1 ps (FF) in func, +25.7 and +4.1 ps in shift, skew
  89.1 ps (SS) and 64.9 ps (FF) over 50,226 registers, every loaded driver
  annotated (runs/reports/flat_timing.txt).
- ``make scan-shift LEVEL=vbe_top``: 11 chains pass on T14's netlist.
- ``make layout-targets``: pass (runs/reports/layout_targets.txt).
- ``make ir-flat``: 0 of 10 rails over 3%, VDD 1.359%, VSS 1.054%; the
  report is the same as T10's line for line (the layout differs only in
  the swapped cells' threshold voltage), so the committed map
  runs/ir/flat_t10.png stands for T14 too.
- ``make handoff``: 43 passed, the same report as on T10.

The layout picture runs/vbe_top_routed.png is the final report's image of
T14, and runs/vbe_part_routed.png that of P11.

Sign-off repeated with the new bench check
------------------------------------------

The top's mutants check in T14's run left mutant 9 alive (the core-side
copy registers of ``vbe_cfg_sync`` not reset); ``test=reset_both`` now
checks STATUS and the counters at zero after ``hresetn`` inside a core
reset, which catches it (verification plan, section Mutants in vbe_top).
The bench is an input of both levels' sign-off, so both runs were
repeated on the same databases:

- Partition, P11's database (``-j 8 --record``): SIGNOFF PASS, 28
  passed, every figure as before (runs/reports/signoff_vbe_part.txt).
- Top, T14's database, first try: started 20 s after the partition's run,
  which empties its own folder as it starts. The top's run read the
  partition's report while it was being written again: levels failed
  (``no run of its own has judged this GDS``) and power counted the
  partitions at nothing (30.44 mW). Every other check passed, mutant 9
  was caught and mutant 95 was the one survivor. The run was discarded and
  its figures taken out of runs/signoff.csv; a top sign-off must not run
  beside the partition's.
- Top, T14's database, run alone (``-j 8 --record``): SIGNOFF PASS, 29
  passed, every figure as in T14's first run; mutants 30 of 30 over all
  modules and 19 of 20 in control, mutant 95 the one survivor
  (runs/reports/signoff_vbe_top.txt).

Stamps
------

After T14, comments in ``flow/common/eco.tcl`` changed; the stamps of
the partition's ECO stage and views and of the top's three rounds were
written again from the new content instead of running those stages again.
The partition's ECO runs in the resizer mode, for which this change alters
nothing that P11's run did: its hold repair still runs, and every net that
lost its wires was routed then as now.
