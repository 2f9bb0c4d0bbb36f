R2: release 1.1, one ``make signoff`` run from a clean checkout
===============================================================

Flow code: commit a1e3f82. A fresh clone of that commit, its ``build/`` a
link to an empty folder under /var/cache, an empty HOME, no other project
folder beside it, 8 threads, nothing else running on the machine::

    make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release

``SIGNOFF_ARGS=--release`` makes both sign-off runs of ``make signoff``
(``vbe_part`` and the ECO'd top, ``signoff/vbe_top_eco1.toml``) apply the
release bars (``signoff run --release``: nothing may be open). The run
rebuilds release 1.0 from the committed files, runs ECO 1 on the top's
final database, signs off both levels and runs our own checks on the
ECO'd top. The base top's own sign-off is not part of it (see the
README, section Build and sign-off). Started 04:50:02 UTC on 2026-12-28.

Steps and times
---------------

The script's own lines (``build/signoff_logs/`` for the branches):

::

    === vbe_part to GDS: pass (5024 s)
    === vbe_part views for the top's layout: pass (137 s)
    === vbe_top to global route: pass (1746 s)
    === vbe_part ECO: pass (1290 s)
    === ECO 1 sources: pass (0 s)
    === ECO 1 logic: pass (1 s)
    === ECO 1 synthesis: pass (79 s)
    === vbe_top to GDS: pass (7411 s)
    === vbe_part final views: pass (151 s)
    === SRAM power views: pass (0 s)
    === signoff vbe_part: pass (1437 s)
    === vbe_top ECO, three rounds: pass (5827 s)
    === vbe_top ECO 1: pass (3175 s)
    === top IR sources as floorplanned: pass (1 s)
    2 passed, 0 failed
    === four-state reset check, patched RTL: pass (6 s)
    2 passed, 0 failed
    === scan shift, vbe_part: pass (288 s)
    11 passed, 0 failed
    === scan shift, vbe_top ECO 1: pass (823 s)
    === flat timing and skew: pass (289 s)
    === layout targets: pass (6 s)
    === reset bypass proof: pass (15 s)
    === hand-off views: pass (203 s)
    === signoff vbe_top_eco1: pass (2382 s)
    === flat IR drop: pass (7 s)
    23 passed, 0 failed
    total time 7 h 08 min (25710 s)
    real	428m32.135s
    rc 0

The run ended at 11:58:32 UTC with exit status 0, 7 hours 8 minutes after
its start. The top's detailed route took 109 minutes (R1: 100), so the
machine ran somewhat slower than in R1.

Same databases as R1 and T22
----------------------------

Release 1.0's files are compared with run R1's (``runs/r1_release.rst``),
which had been compared with the stage-by-stage runs P11 and T14 in the
same way; the ECO'd top's files, own-check reports and hand-off views are
compared with those of run T22 (``runs/t15_top_eco1.rst``), built stage
by stage. First 12 digits of SHA-1:

.. list-table::
   :header-rows: 1

   * - File
     - Reference run
     - This run
     - Result
   * - ``vbe_part/synth.v``
     - b95d5c477d28 (R1)
     - 50f1b3a2d492
     - equal with paths masked
   * - ``vbe_part/routed.odb``
     - 634727d27048 (R1)
     - 634727d27048
     - equal
   * - ``vbe_part/results/asap7/vbe_part/base/6_final.odb``
     - a6e26dadace8 (R1)
     - a6e26dadace8
     - equal
   * - ``vbe_part/signoff/final.odb``
     - 2a4af4d992e9 (R1)
     - 2a4af4d992e9
     - equal
   * - ``vbe_part/signoff/final.v``
     - 6d4e4588ba86 (R1)
     - 6d4e4588ba86
     - equal
   * - ``vbe_part/signoff/final.spef``
     - b252c3d107c6 (R1)
     - 54860f6700ea
     - equal but for date lines
   * - ``vbe_part/signoff/final.gds``
     - 8b81fed98050 (R1)
     - d57a78b14464
     - strmcmp exit 0
   * - ``vbe_part/views/vbe_part_slow.lib``
     - 100c4955c123 (R1)
     - 100c4955c123
     - equal
   * - ``vbe_part/views/vbe_part_typical.lib``
     - 2a1a9ca6b2a2 (R1)
     - 2a1a9ca6b2a2
     - equal
   * - ``vbe_part/views/vbe_part_fast.lib``
     - 0be7d8f34a6a (R1)
     - 0be7d8f34a6a
     - equal
   * - ``vbe_part/views/vbe_part.lef``
     - 26bc02eb6e48 (R1)
     - 26bc02eb6e48
     - equal
   * - ``vbe_top/synth.v``
     - 946e8e34ba57 (R1)
     - 9391ade7b16b
     - equal with paths masked
   * - ``vbe_top/placed.odb``
     - b9729676a90d (R1)
     - b9729676a90d
     - equal
   * - ``vbe_top/cts.odb``
     - f2499f48a8d2 (R1)
     - f2499f48a8d2
     - equal
   * - ``vbe_top/routed.odb``
     - 3d57aa24b61a (R1)
     - 4b0f0346c5d1
     - DEF c78a5bbb4410 vs c78a5bbb4410: DEF equal
   * - ``vbe_top/signoff/final.odb``
     - 1b467f19e66f (R1)
     - b634db751341
     - DEF 15577efa2f83 vs 15577efa2f83: DEF equal
   * - ``vbe_top/signoff/final.v``
     - 50a8ff148f8e (R1)
     - 50a8ff148f8e
     - equal
   * - ``vbe_top/signoff/final.spef``
     - 3bd36b0b987b (R1)
     - becd7c39e16b
     - equal but for date lines
   * - ``vbe_top/signoff/final.gds``
     - e22f6500ff3d (R1)
     - 69f351e833b7
     - strmcmp exit 0
   * - ``vbe_top_eco1/signoff/final.odb``
     - 198c2e4fb834 (T22)
     - 198c2e4fb834
     - equal
   * - ``vbe_top_eco1/signoff/final.v``
     - 5e6fe7f9ff4f (T22)
     - 5e6fe7f9ff4f
     - equal
   * - ``vbe_top_eco1/signoff/final.spef``
     - 1c5e803c37b9 (T22)
     - 4d59c43c1f10
     - equal but for date lines
   * - ``vbe_top_eco1/signoff/final.sdc``
     - 394ad176082d (T22)
     - 7eff196d07b5
     - equal but for date lines
   * - ``vbe_top_eco1/signoff/final.gds``
     - b87323f5bee9 (T22)
     - db87b6e6a993
     - strmcmp exit 0
   * - Own checks' and hand-off reports and views (``build/own_checks_eco1``, ``build/handoff_eco1``: flat timing, layout targets, reset bypass, IR, scan shift patterns and outputs, self-tests, views and check report)
     - 39 files (T22)
     - 39 files
     - 39 of 39 equal (byte-equal or equal once the checkout's path is masked)

Sign-off at each level, with the release bars
---------------------------------------------

Both verdicts are SIGNOFF PASS under the release bars: ``vbe_part`` with 28
passed and the ECO'd top (``signoff/vbe_top_eco1.toml``) with 30 passed.
The record check found every figure equal to the rows in ``runs/signoff.csv``
(17 for the partition from P11, 18 for the ECO'd top from T22). The clone
had no lock folder beside it, so ``lock`` was not applicable there. Lines
from both runs are in ``runs/reports/signoff_release_r2.txt``::

    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_cycle=4 bench_window_start_ns=1123.2 bench_window_end_ns=7973.1 synth_cells=48246 die_area_um2=29268 core_area_um2=28530 cell_area_um2=8036.9 wire_length_um=2.5956e+05 power_mw=59.531 period_ns=0.8417 setup_slack_ns=0.023504 hold_slack_ns=0.002216 timed_endpoints=43226 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS vbe_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       2 of 2 items passed, 249 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_pixels_per_cycle=4 bench_window_start_ns=1123.2 bench_window_end_ns=7973.1 synth_cells=28598 die_area_um2=1.7511e+05 core_area_um2=1.7257e+05 cell_area_um2=6567.1 wire_length_um=3.4616e+05 power_mw=268.65 period_ns=0.8417 setup_slack_ns=0.010596 hold_slack_ns=0.002487 timed_endpoints=40963 exceptions=19 excepted_endpoints=3698 max_delays_ns=13.342
    SIGNOFF PASS vbe_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

Own checks
----------

Every own check on the ECO'd top passed in this run. These are the
four-state reset check on the patched RTL, scan shift (2 partition chains
and 11 top chains), flat timing and skew, layout targets, the reset
bypass proof, hand-off (43 passed) and flat IR. Their reports and views
equal T22's (table above), so their figures are T22's, as given in
``runs/t15_top_eco1.rst`` and ``runs/reports/own_checks_eco1_t22.txt``.

What this run does not show
---------------------------

- It shows that the committed files rebuild release 1.0 and ECO 1 on
  this machine with 8 threads; a run with another thread count was not
  made.
- The clone had no lock folder beside it, so its sign-off runs' ``lock``
  check was not applicable; see above for ``signoff lock`` in the working
  checkout.
