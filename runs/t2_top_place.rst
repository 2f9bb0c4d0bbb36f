T2: top placed against the placed partition's views
===================================================

The partition views (``make part-views``) were written from the placed
partition (P2), one corner per session, with an ideal clock, so they are
estimates until they are rewritten after the partition's clock tree. The
runs used the flow as committed in 4008676, with the partition placed
before its final global_connect was added (which moves no cell). The
top RTL of commit 545b246 registers the counters' events and the gather's
link inputs and gates the large register groups (29,022 cells at
synthesis, from 37,158).

From ``place_timing.rpt`` of the last run::

    worst slack max 8.5
    tns max 0.0

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - T1
     - stand-in view, first RTL
     - -402.9
     - -20,749
   * - 1
     - real views, scan port buffers
     - -227.8
     - -6,547
   * - 2
     - link-net placement buffers bypassed, RTL 545b246
     - -19.2
     - -69.1
   * - 3
     - setup repair after repair_design
     - -35.7
     - -87.0
   * - 4
     - link stages as local scan-chain runs
     - -35.6
     - -83.1
   * - 5
     - setup repair after detailed placement
     - +4.9
     - 0
   * - 6
     - slew margin 20%
     - +8.5
     - 0

The link legs were not a scan problem after all. Timing-driven global
placement buffered each link flop's output while the flop still sat in the
centre, and the link-stage hook then moved only the flop beside its
partition, so the wire ran about 300 um out and back. Bypassing those
buffers before the move put every link leg at +583 to +616 ps. Repair run
before legalization saw a single failing endpoint and lost about 35 ps in
legalization, so it now runs after detailed placement, followed by a
second legalization.

The worst paths left are in the distributors' lane select into the link
flops (``gen_lane[3].u_dist.word_read_select[1]`` to ``pix_in_data[27]``,
10 cells, +8.5 ps) and in the counters (+12.3 ps). The placed top has
29,945 cells besides taps, 5,406 um2, 6.0% SLVT.

A clean clone of 4008676 rebuilt with ``make part-place part-views
top-synth top-place`` (8 threads) gave the same +8.5 ps and TNS 0, and the
partition in that rebuild the same +11.50 ps as P2.

Not checked: hold (not repaired or timed at placement), and the clock pin
load in the partition view, which is 3,215 fF without a tree.
