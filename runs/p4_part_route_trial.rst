P4: partition routed, trial
===========================

A copy of the P2 database (flow of commit a0444a9) was taken through the
stock ORFS clock tree, global and detailed routing and the finishing steps
by hand (``do-cts``, ``do-grt``, ``do-route``, ``do-finish``, 5 to 8
threads), outside ``make``, to see what routing costs before the flow's own
route stages are written. Detailed routing took 58 minutes.

From the router's log and the finishing report::

    [INFO GRT-0018] Total wirelength: 357005 um
    Total          2828169        458913           16.23%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO RSZ-0032] Inserted 6827 hold buffers.

Our own OpenSTA session on ``6_final.v`` with ``6_final.spef``, the slow
libraries and ``constraints/vbe_part.sdc`` read after the tree (propagated
clocks)::

    worst slack max 22.35
    worst slack min 17.43
    tns max 0.00

The first reading of the same session gave -216.7 ps on the output ports.
That came from reading the SDC before marking the tree as built, so the
port budgets counted from an ideal clock while the registers saw about
400 ps of insertion delay. With the tree marked built, the budgets count
from the mean register arrival, as sign-off's do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (P2)
     - Routed (P4)
   * - Setup WNS, slow (ps)
     - +11.5 (ideal clock)
     - +22.4 (extracted, propagated)
   * - Hold WNS, slow (ps)
     - -9.5 (before repair)
     - +17.4
   * - Router violations
     - .
     - 0
   * - Wire length (mm)
     - 320 (global route)
     - 357 (global route)
   * - Cells besides fill
     - .
     - 59,332 (8,848 repair and 6,827 hold buffers among them)

Not checked: hold at the fast corner, the clock skew against its limit, the
GDS (the merge was not run), DRC and LVS, and any ``signoff`` check. The
clock tree is the stock one (SRAM clock pins on the tree builder's macro
tree, gated branches not balanced), and the database is not used further.
