======================================================
D1, P12, P12b, T23: scan-link hold and the chain order
======================================================

Commit: the release 2.0 work on top of d6d2665 (this record's commit).
Databases: run R2's, which equal P8, T7, P11 and T22.

D1: what the hold cells of release 1.1 repair
=============================================

``scripts/cell_classes.tcl`` counted the cells of R2's final databases by
class (``runs/reports/cell_classes_r11.txt``). The partition has 3,840
cells on scan links and 516 other delay cells, the ECO'd top 5,882 and 822.
At the tree the counts were 3,615 and 5,658 (the flow's own count at the
top, FLW-0935, gave 5,445 hold buffers to scan inputs).

``scripts/scan_link_hold.tcl`` took the delay cells and buffers off every
scan link of R2's tree databases and timed the links at the fast corner
with placement parasitics (``runs/reports/scan_links_r11.txt``)::

    vbe_part     level    links     <0 ps   <margin    min ps    median
                 0         2905         0         0      13.8      18.7
                 1         2241         0         7       7.6      15.8
                 3         1375         3       949      -3.9       9.0
                 9          736       655       713     -51.9     -24.8
                 level        4         0         0      47.3     181.8

A link in one leaf keeps 13 to 19 ps, over the 10 ps that hold repair
aims for, because the common path pessimism credit returns the derate of
the shared clock path (22 to 24 ps in the partition). A link whose clock
paths part at the root has no credit, and the late capture arrival against
the early launch arrival (40 to 69 ps apart) takes it to -52 ps. The worst
partition path runs from a clock-gated FIFO entry (launch clock 184.9 ps)
into ``u_in/pin_data[0]`` on the ungated register tree (249.8 ps). Half of
the partition's links and two thirds of the top's part two or more levels
up, because the chains were stitched by location before the tree existed.

P12: the chain order on R2's placement
======================================

``flow/common/scan_order.tcl`` ordered the partition's chains by a walk of
its tree after the tree was built, with lockups under -10 ps at two or
more levels, on R2's placed database (CTS stage only, 8 threads)::

    [INFO FLW-0941] scan_order: links by the level where the clock paths part: 0 9334 1 804 2+ 196
    [INFO FLW-0942] scan_order: 1 lockup latches on links that part two or more levels up ...
    [INFO RSZ-0032] Inserted 508 hold buffers.

against 3,887 hold buffers in R2's tree stage. The links then carried 85
cells (74 delay cells, 10 buffers, 1 lockup), against 3,615. The scan wire
grew from 21.3 to 26.4 mm (mean link 2.06 to 2.55 um, worst 74.6 to 118.2
um), and hold repair still reached +10.0 ps with setup met.

P12b: no dummy loads
====================

The tree of release 1.1 carries 796 ``clkload`` inverters in the partition
and 516 at the top, loads that the tree builder adds to even out the
leaves. They switch every cycle and do nothing else. P12 run again with
``-dont_use_dummy_load`` (same placement) gave, read with ``report_power``
at the typical corner and clock activity only:

.. list-table::
   :header-rows: 1

   * - Figure at the tree
     - P12
     - P12b
   * - Clock network power (mW)
     - 10.9
     - 10.0
   * - Worst hold after repair (ps)
     - +10.7
     - +11.4
   * - Worst setup (ps)
     - +158.9
     - +165.8
   * - Hold buffers inserted
     - 508
     - 360

Release 2.0 builds its trees without dummy loads at both levels.

T23: the chain order at the top
===============================

The same step in the top's flow, on R2's placed top (CTS stage only)::

    [INFO FLW-0941] scan_order: links by the level where the clock paths part: 0 8673 1 620 2+ 253
    [INFO FLW-0942] scan_order: 13 lockup latches on links that part two or more levels up with hold slack under 0 ps.
    [INFO FLW-0935] post_cts: 729 hold buffers: 0 to SRAM inputs, 136 to scan inputs, 0 to link-stage flops, 593 other; 62 other new cells

against 5,806 hold buffers and 5,445 to scan inputs in R2. The links then
carried 254 cells (136 delay cells, 105 buffers, 13 lockups). Other delay
cells rose from 602 to 834 at the tree (336 to 490 in P12). A likely cause,
not checked cell by cell, is that in release 1.1 a delay cell at a QN pin
also served a functional load beside the scan input and was counted on the
link.

Not run here: routing of P12, P12b and T23, which were trials of the tree
stage only.
