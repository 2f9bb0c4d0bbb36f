==========================
Shetland-VBE design review
==========================

The table records the faults found by reading the requirements and the plan
before design work began, each with its fix and the test or run that covers
it. O rows concern ordinary operation, L rows limits, errors and mode
changes, B rows budgets, and S rows come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - One clamped radius served both directions, so pixel (1000, 0) of a
       UHD frame with r = 7 got a one-sample row window although columns
       993 to 1007 exist, and the edge rows and columns of every frame came
       out unblurred.
     - high
     - The top clamps per direction (rh and rv), both radii travel with the
       pixel, and the link carries 28 data bits.
     - test=edges, whole frames at r = 7 with the edge rows and columns
       checked against the model
   * - O2
     - A source that sends a whole stripe to TDEST 0 fills its 128-word
       queue, the in-order stream then blocks, and partitions 1 to 3 sit
       idle at 1.19 Gpixel/s against the 2.65 needed.
     - high
     - The interface requires row interleave (22 beats per TDEST in turn, at
       most 128 beats ahead on one TDEST) and states the rate a
       non-interleaved source gets.
     - test=noninterleaved, results and no deadlock with whole stripes
   * - O3
     - The third vertical stage's loop was about 12 registers against 8
       entries (0.67 pixel per cycle), and the end partitions' input loop
       had 8 registers against 8 entries.
     - medium
     - Every FIFO is at least its loop counted register by register plus
       two, and the specification lists each loop.
     - test=workload, pixels_per_cycle with the end partitions' link stages,
       goal >= 3.96
   * - O4
     - The first vertical stage's stripe-end flush (7 x 128 cycles) stops
       the input for about 900 cycles per stripe, 0.24% of a 2160-row
       stripe.
     - low
     - None needed. One pixel per cycle is stated within a stripe, the
       throughput is measured there, and overlapping the flush with the
       next stripe is allowed.
     - test=drain, back-to-back stripes with the stall per stripe checked
   * - L1
     - The row-end and stripe-end flags rode on pixel 169, which the first
       horizontal stage holds until seven more inputs arrive, so when the
       input paused after a stripe its last 21 rows stayed in the partition.
     - high
     - The flags leave each horizontal stage with the output that their
       input pixel releases and reach the crop with position 148.
     - test=drain, input stopped after a stripe until every output row has
       left
   * - L2
     - With ``core_rst_n`` falling between edges, ``s_axis_tready`` from a
       synchronous-reset flop still reads 1 at the next edge, and the source
       completes a beat that the receiver then loses.
     - high
     - Every handshake output is also gated by the asynchronously asserted
       reset of its domain.
     - test=reset_core, reset at every phase of a stream transfer
   * - L3
     - The end partitions' input credits had no margin, and one more
       register in the loop gives 8/9 = 0.89 pixel per cycle.
     - medium
     - As O3.
     - test=workload
   * - L4
     - At MAX_WINDOW 17 the largest sum is 17,391 (15 bits) and the sum word
       66 bits, and at 19 it is 70 bits, more than the 64-bit register file.
     - medium
     - The sum width and the radius queue are among what MAX_WINDOW sets,
       and a value above 15 needs a second sum memory per vertical stage.
     - The specification's MAX_WINDOW derivation
   * - L5
     - With H = 4 the flush of seven rows produces three rows that do not
       exist.
     - low
     - Frames are at least 16 rows high, a HEIGHT write below 16 gets an
       ERROR, and the flush throughput is as O4.
     - test=edges at the minimum height of 16, and the register checks of
       test=ahb
   * - B1
     - Behind the third vertical stage the bank window, add, normalizer,
       output register, FIFO write and credit return came to about 15
       cycles against 8 credits, 0.53 pixel per cycle, so the partition ran
       at about 0.71.
     - high
     - As O3. The vertical loop is counted at 13 registers against 16
       entries.
     - test=workload
   * - B2
     - One normalizer was listed, but a partition needs twelve products a
       cycle (luma and chroma in each of six stages).
     - high
     - Two normalizers per stage, 12 per partition, 14 x 17 bits because
       R(1) = 2^16, carried in the cell and SLVT budgets.
     - Synthesis cell count by module
   * - B3
     - The partition outline (150 x 113 um) put synthesized cells at exactly
       52%, and the scan swap alone took it to 57.5% before any hold
       buffers on the SRAM inputs.
     - medium
     - The outline is sized from the scan-inserted netlist plus hold and
       clock-tree allowances (150 x 121 um, strip about 845 x 141 um), and
       52% is measured over the placeable area.
     - The project's floorplan check script on every placed run
   * - S1
     - "Next stripe start" could mean the stream port or the distributor,
       about 1,000 cycles apart, so a configuration written after a stripe's
       first beat was accepted could apply in the middle of that stripe.
     - medium
     - Width, height and enable are sampled together at ``s_axis`` with the
       stripe's first beat and carried in the queue word.
     - test=ahb
   * - S2
     - What happened to a disabled partition's beats was undefined, and a
       queue that stopped for it would block all four channels.
     - high
     - A disabled partition's stripes are accepted and discarded whole.
     - test=ahb, with the other three partitions running
