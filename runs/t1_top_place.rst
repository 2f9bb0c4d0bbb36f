T1: top placed against a stand-in partition view
================================================

``make top-place`` on commit a0444a9, with a 150 x 121 um stand-in LEF and
Liberty for the partition (no partition view existed yet). The stand-in
gives each partition port its whole 400 ps budget, so every figure here is
an estimate. Die 845.046 x 141.21 um, partitions 2 and 3 mirrored, the four
staging SRAMs in the centre region.

From ``place_timing.rpt``::

    worst slack max -402.9
    tns max -20749.1
    scan_in[0]                            320.00  475.66 -155.66 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack (ps)
     - Cause
   * - ``u_part2/pix_out_valid``
     - ``u_counters.out_count[95]``
     - 16
     - -403
     - RTL: the valid is the carry-in of a 32-bit ripple increment
   * - ``u_link0/part_pix_in_data[7]``
     - ``u_part0/pix_in_data[7]``
     - 7
     - -287
     - flow: the link flop's scan input is chained to a flop 170 um away
   * - ``u_link3/top_pix_out_valid``
     - gather receive clock-gate enable
     - 12
     - -60
     - RTL: no register between the link and the FIFO logic

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - 1
     - first placement
     - -417.5
     - -71,766
   * - 5
     - scan ports out of func setup, link stages apart
     - -396.8
     - -11,632
   * - 8
     - link stages beside their partitions
     - -402.9
     - -20,749

The flow's placement ran no setup repair. The counters and the gather get
registered inputs in the RTL, the stitch keeps link flops on local chain
segments, and the top is placed again on the real partition views (T2).
The top synthesized to 37,150 cells, over the 33,000 that sign-off's size
check allows against the planned 22,000, which the same RTL change
addresses with clock-gated register groups.
