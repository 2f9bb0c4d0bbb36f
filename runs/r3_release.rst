R3: release 1.2, ``make signoff-r12`` and the ECO rounds again
=============================================================

Flow code: commit 1c40394, in the working checkout with its ``build/`` a
link to an empty folder under /var/cache, on a new machine of the same
kind (15 cores, 48 GB). Started 03:23:32 UTC on 2026-12-30::

    make signoff-r12 NUM_THREADS=12 "SIGNOFF_ARGS=--release --record"

The script rebuilds release 1.1's partition on 8 threads, runs release
1.0's top flow on release 1.2's RTL on 12 threads (``R12_TOP_THREADS``),
its three ECO rounds, the sign-off command on both levels and our own
checks on the top's final database.

Steps and times
---------------

The script's own lines (``build/signoff_logs/`` for the branches)::

    === vbe_part to GDS: pass (4042 s)
    === vbe_part views for the top's layout: pass (90 s)
    === release 1.2 sources: pass (0 s)
    === vbe_top 1.2 to global route: pass (1558 s)
    === vbe_part ECO: pass (1066 s)
    === vbe_top 1.2 to GDS: pass (4601 s)
    === vbe_part final views: pass (111 s)
    === SRAM power views: pass (1 s)
    === signoff vbe_part: FAIL (1 s)
    === vbe_top 1.2 ECO, three rounds: FAIL (2615 s)
    === top IR sources as floorplanned: pass (0 s)
    === four-state reset check, release 1.2 RTL: pass (3 s)
    === scan shift, vbe_part: pass (145 s)
    === scan shift, vbe_top 1.2: pass (457 s)
    === flat timing and skew: FAIL (155 s)
    === layout targets: pass (4 s)
    === reset bypass proof: pass (9 s)
    === hand-off views: pass (129 s)
    === signoff vbe_top_r12: FAIL (1 s)
    === flat IR drop: FAIL (7 s)
    15 passed, 5 failed
    total time 3 h 50 min (13815 s)

Two causes, both ours:

- Both sign-off steps stopped at once with ``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your
  own``: the command refuses ``--record`` beside ``--release``. The
  script's note on ``SIGNOFF_ARGS`` had said that the pair applies the
  release bars and writes the record; it now says that the record is
  written in a run of its own first. The partition's sign-off was run
  again with ``--release`` alone (below).
- The first ECO round's detailed route failed. A new cell took the last
  access point of ``gen_lane[2].u_gather.lanes[51]$_DFF_P_/SI`` (DRT-1231
  in the router's second pass, with 33 markers left); ``eco_route.tcl``
  took the wires off that instance's nets and started the router again,
  whose first pass swept the whole block (11,106 markers) and whose eighth
  and last pass (``VBE_ECO_ROUTE_PASSES=8``, release 1.0's setting) left
  33 markers, the same count over its last three passes. All 33 are on
  the 425 nets that the round routed again, between x 416 and 596 um in the
  centre: on M2 6 shorts, 11 end-of-line and 1 metal spacing markers; 7
  cut spacing markers on V4 and V5; 1 metal spacing to VDD on M3; and 7
  markers that the router had left to check again on M2 to M4. The stage kept no database and the
  rounds stopped.

The own checks after it ran on the top's final database before the ECO
rounds (the files that ``make r12-top-final`` leaves in
``build/r12/vbe_top/signoff/``), so they judge that database, not the
release: flat timing failed there (setup -31.4 ps and hold -37.4 ps at
SS, hold -17.9 ps at FF, shift hold -7.2 ps at FF, core_clk skew 112.3 ps
at SS over 50,259 registers, against the limit of 100 ps), which the ECO
rounds are there to repair, and flat IR failed because the top's sign-off
had written no IR report. Scan shift passed through both partition chains
and all 11 top chains of that netlist, and the hand-off views were written
and read back (43 passed); both are repeated on the final database below.

Release 1.1's partition again
-----------------------------

The partition's files equal those of R1 and R2 (first 12 digits of
SHA-1): ``routed.odb`` 634727d27048, ``6_final.odb`` a6e26dadace8,
``signoff/final.odb`` 2a4af4d992e9, ``signoff/final.v`` 6d4e4588ba86, the
views ``vbe_part_slow.lib`` 100c4955c123, ``vbe_part_typical.lib``
2a1a9ca6b2a2, ``vbe_part_fast.lib`` 0be7d8f34a6a and ``vbe_part.lef``
26bc02eb6e48. Its sign-off under the release bars, run on its own
(``signoff run signoff/vbe_part.toml -j 8 --release``, 1,082 s, beside the
top's detailed route)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_cycle=4 bench_window_start_ns=1123.2 bench_window_end_ns=7973.1 synth_cells=48246 die_area_um2=29268 core_area_um2=28530 cell_area_um2=8036.9 wire_length_um=2.5956e+05 power_mw=59.531 period_ns=0.8417 setup_slack_ns=0.023504 hold_slack_ns=0.002216 timed_endpoints=43226 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS vbe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are P11's; ``lock`` passed because this checkout has the lock
folder beside it (R2's clone had none).

The top on release 1.2's RTL, to its final database
---------------------------------------------------

.. list-table:: R3's top by stage (12 threads)
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement, estimated setup
     - worst -9.6 ps, as in T26
   * - Tree stage hold repair
     - 6,530 hold buffers, as in T26
   * - Global route
     - no overflow, 414,472 um, 290 hold buffers after it, as in T26;
       setup repair left 116 endpoints from -128.5 ps at its start
   * - Detailed route
     - 4,110 s; 12,912 markers after the first pass, none after the
       seventh
   * - Final database, read by the first ECO round with the final
       report's parasitics
     - setup -30.8 ps, hold -36.7 ps (worst over the corners)
   * - First ECO round's edit (estimate)
     - setup +5.1 ps, hold +4.2 ps; 1 clock net buffered for slew
       (``clock_leaf_net_6338``, 16 loads, 125.2 ps at SS); 158 nets of
       new, moved or resized cells and 262 more that lost their global
       routes, routed again; 97 cells swapped in place

Placement, tree and global route gave T26's figures on 12 threads where
T26 ran on 8; T26 did not reach the final database, so the detailed route
has no reference.

The first ECO round again, with more passes
-------------------------------------------

The round was started again by hand on R3's final database with the same
settings but ``VBE_ECO_ROUTE_PASSES=64``, the top's own detailed-route
limit (``eco/r12.mk`` now passes that to the rounds)::

    make r12-top-eco3 R12_TOP_THREADS=12 TOP_ECO_SETTINGS='VBE_ECO_EDGE_KEEPOUT=0 VBE_ECO_CLOCK_SLEW=60
      VBE_ECO_SLEW_MARGIN=5 VBE_ECO_SETUP_MARGIN=5 VBE_ECO_HOLD_MARGIN=4 VBE_ECO_ROUTE_PASSES=64
      VBE_ECO_CLOCK_FIRST=1'

It took the same path, 33 markers and DRT-1231 on the same pin, then
11,106 markers in the restarted router's first pass, and was still
routing when the session ended. The machine was replaced before the next
session, so its outcome and every file of R3 are lost. The figures above
were copied from the logs while they existed.

What R3 does not show
---------------------

- No ECO round finished, so R3 has no final database of release 1.2's
  top, no sign-off of the top and no own checks on a final database.
- The own checks' figures above are those of the database before the
  rounds. The core_clk skew of 112.3 ps there breaks the limit of 100 ps
  and is a miss of that database; whether the rounds mend it was not
  seen.
- Release 1.2's sender as laid out in R3 breaks the four-beat rule of
  the interface specification (section Where requests meet) and was
  replaced before the next run, so R3's top is not the one to release.
