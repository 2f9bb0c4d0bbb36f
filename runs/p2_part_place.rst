P2: partition placed at full size
=================================

``make part-place`` (8 threads, 10 minutes) on commit a0444a9. The outline
comes from the synthesized netlist at 52% of the placeable rows with
allowances for the scan swap, hold buffers and the clock tree: die
191.268 x 154.170 um, 15,924 um2 of placeable rows.

From ``3_detailed_place.rpt`` and the global route of the placed database::

    worst slack max 11.50
    Startpoint: g_vbox[2].u_vbox/u_in_fifo/count[1]$_SDFF_PN0_
    Endpoint: g_vbox[2].u_vbox/bank_addr[0][4]$_DFFE_PP_
    [INFO GRT-0018] Total wirelength: 320503 um
    Total          2828647        409993           14.49%             0 /  0 /  0

The tightest path runs from the vertical stage's input FIFO count through
the tap select into the bank address (12 cells, 760 ps against 772 ps). On
an earlier RTL drop the same path was -43.5 ps, so it is the first to
retime if the clock tree takes margin. Global routing has no overflow, with
M2 and M3 at 27%.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - Final outline
   * - WNS (ps)
     - +36
     - +11.5
   * - Utilization of the placeable rows, placed
     - .
     - 46.6%

The first outline was slightly smaller. The final one adds 0.3 hold buffers
per scan flop after the P3 trial needed 7,037 hold buffers.

Not run: routing, and hold at the fast corner after repair.
