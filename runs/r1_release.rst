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

Status at this commit: the top's first ECO round had ended and its second
was routing (08:02 UTC); the top's sign-off, the own checks and the flat IR
had not started. This record is completed when the run ends.

The top's detailed route took 104 minutes here against 79 in run T7: a
continuous-integration run of the same commit (12 passed, 0 failed, 28
minutes) shared the machine with it for half an hour.

Same databases as the runs signed off stage by stage
----------------------------------------------------

P11 and T14 were reached stage by stage in one build folder, with stages
carried over where a flow file changed only in comments (see run T14's
record). This run rebuilt every stage from the committed files and gave
the same design. Files compared with the stage-by-stage build (first 12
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

Every figure in the partition's report equals run P11's (the repeated run
with the bench's reset check), apart from the checks' run times and the
bench's simulation time; the ``record`` check, which the release bars add,
found each of the 17 figures equal to the row in ``runs/signoff.csv``
that P11's ``--record`` wrote. The clone had no lock folder beside it to
compare with, so its ``lock`` check was not applicable; ``signoff lock``
in the project's working checkout at the same commit gave::

    pass files: 0 of 2 locked files are missing or changed
    LOCK PASS
