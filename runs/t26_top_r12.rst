===============================================
T26: release 1.2's top, first new run (partial)
===============================================

Release 1.0's top flow on release 1.2's RTL (``make r12-top-final
R12_TOP_THREADS=8``), against the views of release 1.1's partition rebuilt
on 8 threads on the same machine (P11's flow, 167 minutes of wall time
while other jobs shared the machine, then its ECO). It started at 21:13 UTC
on the patches of commit 0483c08.

The first attempt stopped in synthesis: ``SYNTH_SLANG_ARGS=--ignore-assertions``
made the flow's ``read_slang`` fail with "Bad command". The flow already
removes assertion cells (``chformal -remove`` in its synthesis script), and
the copies that only the assertions read are then unloaded and removed, so
the option was dropped rather than worked round.

.. list-table:: T26 by stage
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement, estimated setup
     - worst -9.6 ps
   * - Scan chains 8, 9, 10
     - 4,456, 4,456 and 679 flops (release 1.1: 4,454, 4,453 and 674)
   * - Tree stage hold repair
     - 6,530 hold buffers, 5,757 of them on scan inputs, 773 other
   * - Global route
     - no overflow after the extra iterations, 414,472 um of wire, 24.5
       minutes with its repairs
   * - Setup after global route (the flow's estimate)
     - worst -24.9 ps on one endpoint,
       ``gen_lane[3].u_dist.pix_in_data[11]``, the distributor's path that
       also binds in release 1.1
   * - Hold after global route
     - +10.0 ps after 290 hold buffers

The detailed route started at about 22:00. The run did not reach its final
database, the three ECO rounds or sign-off before this record was written,
so it decides nothing about closure yet.
