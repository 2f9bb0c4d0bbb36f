R1: release 1.0, one ``make signoff`` run from a clean checkout
===============================================================

Flow code: commit 791cf65, the release commit. A fresh clone of that
commit, its ``build/`` a link to an empty folder under /var/cache, an
empty HOME, no other project folder beside it, 8 threads::

    make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release

``SIGNOFF_ARGS=--release`` makes both sign-off runs of ``make signoff``
apply the release bars (``signoff run --release``: nothing may be open),
so that this one run is both the clean rebuild and the release sign-off
at each level. Started 03:03:43 UTC on 2026-12-27.

Steps and times
---------------

The script's own lines (``build/signoff_logs/`` for the branches):

::

    === vbe_part to GDS: pass (5986 s)
    === vbe_part views for the top's layout: pass (141 s)
    === vbe_part ECO: pass (1563 s)                      (beside the top's flow)
    === vbe_top to global route: pass (2128 s)
    === vbe_part final views: pass (136 s)               (beside the top's detailed route)
    === SRAM power views: pass (0 s)
    === signoff vbe_part: pass (1321 s)
    === vbe_top to GDS: pass (6899 s)                  (its detailed route 6,259 s)

    === vbe_top ECO, three rounds: pass (5713 s)
    === top IR sources as floorplanned: pass (0 s)
    === four-state reset check: pass (7 s)               (beside the top's sign-off from here)
    === scan shift, vbe_part: pass (248 s)
    === scan shift, vbe_top: pass (750 s)
    === flat timing and skew: pass (234 s)
    === layout targets: pass (5 s)
    === reset bypass proof: pass (12 s)
    === hand-off views: pass (186 s)
    === signoff vbe_top: pass (3266 s)                   (the top's sign-off branch)
    === flat IR drop: pass (10 s)
    19 passed, 0 failed
    real    402m23.782s

The run ended at 09:46 UTC with exit status 0, 6 hours 42 minutes after
its start. Both sign-off runs ended in SIGNOFF PASS under the release
bars, and every own check passed.

The top's detailed route took 104 minutes here against 79 in run T7: a
continuous-integration run of the same commit (12 passed, 0 failed, 28
minutes) shared the machine with it for half an hour.

Same databases as the runs signed off stage by stage
----------------------------------------------------

P11 and T14 were reached stage by stage in one build folder, with stages
carried over where a flow file changed only in comments (see run T14's
record). This run rebuilt every stage from the committed files and gave
the same design at both levels. Files compared with the stage-by-stage build (first 12
digits of SHA-1):

.. list-table::
   :header-rows: 1

   * - File
     - Stage-by-stage build
     - This run
     - Result
   * - vbe_part routed database (``5_route.odb``)
     - 634727d27048
     - 634727d27048
     - equal
   * - vbe_part final database before the ECO (``6_final.odb``, P8)
     - a6e26dadace8
     - a6e26dadace8
     - equal
   * - vbe_part after the ECO (``signoff/final.odb``, P11)
     - 2a4af4d992e9
     - 2a4af4d992e9
     - equal
   * - vbe_part netlist (``signoff/final.v``, P11)
     - 6d4e4588ba86
     - 6d4e4588ba86
     - equal
   * - vbe_part SPEF (``signoff/final.spef``)
     - de800995921a
     - b252c3d107c6
     - equal but for the ``*DATE`` line
   * - vbe_part GDS (``signoff/final.gds``)
     - 402737d09634
     - 8b81fed98050
     - ``strmcmp`` finds no difference (exit 0); the bytes differ in the
       GDS's date records. The same command on P8's and P11's GDS exits 1.
   * - vbe_part views (slow, typical, fast Liberty and LEF)
     - 100c4955c123, 2a1a9ca6b2a2, 0be7d8f34a6a, 26bc02eb6e48
     - the same
     - equal
   * - vbe_top placed and clocked databases (``3_place.odb``, ``4_cts.odb``)
     - b9729676a90d, f2499f48a8d2
     - the same
     - equal
   * - vbe_top routed database (``5_route.odb``, T7)
     - 4b0f0346c5d1
     - 3d57aa24b61a
     - the DEF written from each (``write_def``) is byte-equal; the router
       reported the same markers in every pass (11,875, 1,182, 644, 3, 1,
       1, 0) and the same wire length (342,276 um) and vias (368,994)
   * - vbe_top after three ECO rounds (``signoff/final.odb``, T14)
     - b634db751341
     - 1b467f19e66f
     - the DEF written from each is byte-equal (15577efa2f83)
   * - vbe_top netlist (``signoff/final.v``, T14)
     - 50a8ff148f8e
     - 50a8ff148f8e
     - equal
   * - vbe_top SPEF (``signoff/final.spef``)
     - 5139e8e32949
     - 3bd36b0b987b
     - equal but for the ``*DATE`` line
   * - vbe_top GDS with the partitions merged (``signoff/final.gds``)
     - 66284f5e0448
     - e22f6500ff3d
     - ``strmcmp`` finds no difference (exit 0); on T14's and T7's GDS it
       exits 1
   * - Own checks: flat timing reports (four mode and corner reports and
       the summary), layout targets, hand-off check report
     - T14 with P11
     - this run
     - equal once the checkout's path is masked

The ECO stage's code differs from the one that T8 and T10 ran in one way
that touches them: since run T12 it also routes again every net that lost
its wires in the incremental global route (``FLW-0940``). Here the first
round routed 43 nets of changed cells and 299 such nets (342 in all, T8:
43), the second 28 and 4 (T10: 28), each with 0 router markers; the third
changed no wire, as in T14. T8's and T10's detailed route had laid the
same wires on those nets (see the correction in T8's record): the result
is the same database.

The synthesised netlists differ only in the ``src`` attributes, which
name the checkout's absolute path (``/work/main`` there, the clone's path
here); with the paths masked they are equal.

Sign-off at each level, with the release bars
---------------------------------------------

vbe_part::

    SIGNOFF PASS vbe_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=48246 die_area_um2=29268 core_area_um2=28530 cell_area_um2=8036.9
      wire_length_um=2.5956e+05 power_mw=59.531 period_ns=0.8417 setup_slack_ns=0.023504
      hold_slack_ns=0.002216 timed_endpoints=43226 exceptions=4 excepted_endpoints=0
    PASS  record       17 of 17 items passed

vbe_top::

    SIGNOFF PASS vbe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    figures: synth_cells=29014 die_area_um2=1.7511e+05 core_area_um2=1.7257e+05 cell_area_um2=6537.1
      wire_length_um=3.4225e+05 power_mw=268.56 period_ns=0.8417 setup_slack_ns=0.010601
      hold_slack_ns=0.001866 timed_endpoints=40835 exceptions=19 excepted_endpoints=3666
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed

Both runs' lines are in ``runs/reports/signoff_release_r1.txt``.

Every figure and item text in the partition's report equals run P11's
(the repeated run with the bench's reset check), and every one in the
top's equals run T14's (the repeated run with ``--record``), apart from
the checks' run times, the bench's simulation time, the logs' paths and
the input files' hashes named above; the ``record`` check, which the
release bars add, found each of the 17 and 18 figures equal to the rows
in ``runs/signoff.csv`` that P11's and T14's ``--record`` wrote. The clone had no lock folder beside it to
compare with, so its ``lock`` check was not applicable; ``signoff lock``
in the project's working checkout at the same commit gave::

    pass files: 0 of 2 locked files are missing or changed
    LOCK PASS

Own checks
----------

Flat IR drop at 1.25 times the sign-off runs' power, against 3% of 0.700
V per rail (``make ir-flat``; the report equals T14's with P11)::

    u_part1       VDD   clkbuf_sram_10 VDD    top 0.867 %  part 0.492 %  total 9.51 mV  1.359 %  PASS
    vbe_top cells VDD   clock_spine4_6 VDD    top 1.105 %                total 7.73 mV  1.105 %  PASS
    u_part0       VSS   clkbuf_sram_0 VSS     top 0.642 %  part 0.412 %  total 7.38 mV  1.054 %  PASS
    vbe_top cells VSS   clock_spine4_6 VSS    top 0.867 %                total 6.07 mV  0.867 %  PASS

Flat timing and skew, layout targets, scan shift (2 partition chains and
11 top chains, 192 pattern bits through each), the reset bypass proof and
the hand-off (43 passed, 0 failed) passed, with reports equal to those of
T14 with P11 once the checkout's path is masked. Their figures are in the
README's targets table and the integration notes under T14 and P11.

What this run does not show
---------------------------

- It shows that the committed files rebuild the signed-off design on this
  machine with 8 threads; a run with another thread count was not made.
- The lock comparison was made in the working checkout, not in the
  clone (see above).
