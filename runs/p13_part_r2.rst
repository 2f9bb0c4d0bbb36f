=========================================================
P13 to P17 and T24: release 2.0's first passes
=========================================================

Commit: the release 2.0 work on top of d6d2665 (this record's commit).
Flow: ``make part2-*`` (``flow/vbe_part_r2``), 12 threads, under
``build/r2/vbe_part``.

P13: detailed placement failed
==============================

The first pass, at the outline of the first estimate (187.056 by 153.630
um), stopped in detailed placement::

    [INFO DPL-0035]  g_vbox\[2\].u_vbox/g_bank\[3\].fetch_word\[2\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The global placer had left the flop at (155.4, 4.7) um, over bank 2 of the
last vertical stage in the south macro row, which together with its
channels and the register file fills the row east of x = 132.4 um. The
nearest free site is above the row, more than the 100 rows that the
legalizer searches by default. The 2.0 configuration now lets it search 200
rows (``DETAIL_PLACEMENT_ARGS``).

P14: the mean register arrival with spare flops
===============================================

The second pass reached the tree, but the spare flops' tied clock pins
have no arrival (-INF), which took the mean register arrival with it::

    post_cts: macro clock g_vbox\[0\].u_vbox/g_bank\[0\].u_ring/u_macro/clk at 398.6 ps, -inf ps ahead of the register mean -inf ps

so the port register step moved no register. Release 2.0's steps after
the tree now take the mean over registers with a finite arrival
(``flow/common/register_mean.tcl``), without changing release 1.1's
``clock_leaves.tcl``. The tree was also built without dummy loads from here
on (D1, P12b).

P15: utilization below the target
=================================

The third pass reached global route without overflow, with 97 of 10,338
scan links carrying cells (100 cells, 5 of them lockup latches), but the
standard cells came to
only 51.01% of the placeable rows (7,716.7 of 15,126.8 um2), which rounds
to 51%, under the specification's 52%. The first outline estimate had
counted taps from the rows as release 1.1's does (155.9 um2), where the
placed taps and ties take 107.7 um2. The outline is now sized from the
cell area that P15 placed, taps included (specification, section Release
2.0, Outlines): 184.788 by 153.630 um. The detailed route that had started
on P15 was stopped.

P16: the derived outline
========================

At 184.788 by 153.630 um (28,389 um2):

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Release 1.1 (R2)
     - P16
   * - Utilization of the placeable rows
     - 51.71%
     - 52.08%
   * - Scan-link cells
     - 3,840 at the final database
     - 91
   * - Other delay cells
     - 516
     - 502
   * - Clock tree cells
     - 2,096
     - 1,307
   * - Spare cells
     - 0
     - 425 (25 groups, worst register 33.4 um from a group)
   * - Hold buffers inserted at the tree and at global route
     - 3,887 and 1
     - 421 and 101
   * - Global route overflow
     - 0
     - 0

The chain order left 9,327 links in one leaf, 811 between leaves and 196
further up, and put 3 lockup latches on the last. The port registers step
moved 9 of 63 port registers, with the worst 24.4 ps from the mean.

The scan shift check on P16's final netlist failed::

    FAIL chain 1 broken after scan_in[1]: its net reaches no SI pin and no scan_out[1]

The chain order swept the cells left without a load each time a link
moved, and chain 1's head net, the buffered copy of ``scan_in[1]``, lost
its old first flop to chain 0 and was swept before chain 1 was stitched.
The head nets are now kept. The check also stopped at the lockup latches,
which it did not yet pass through, and now follows a latch from D to Q.
P16's database is kept only for its area and routing figures.

P17: the chains stitched again
==============================

The same outline and flow with the head nets kept, and the chain order
moved ahead of the port register step, so that the flops that now end the
chains are the ones pulled toward the mean arrival (design review, V1).
Global route again had no overflow and 100 more hold buffers, and the scan
shift check on its netlist passes::

    chain 0: 192 pattern bits seen after 5168 shifts (6555 cells simulated)
    chain 1: 192 pattern bits seen after 5168 shifts (5988 cells simulated)
    2 passed, 0 failed

The same netlist with lockup_0's D pin tied low fails it, as it must::

    FAIL 5023 scan flops are on no chain, for example g_hbox[0].u_hbox/chroma_before[0]$_DFF_P_, ...
    1 passed, 2 failed

T24: release 2.0's top to global route
======================================

The top at 984.204 by 173.880 um, built on P16's views, reached global
route without overflow, with setup repaired to +0.5 ps and hold to +10.1
ps on placement and route estimates. Its links carry 348 cells (11
lockups) against 5,658 at release 1.1's tree step, and its other delay
cells are 1,310 against 822 in release 1.1's final top; the tree has 1,468
cells against 2,037. T24's chains 8 and 9 share core_clk and so had the
same head-net fault; it was stopped in detailed routing and is to be run
again on P17's views.
