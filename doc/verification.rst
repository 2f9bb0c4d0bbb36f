=========================
Shetland-VBE verification
=========================

The block is verified by one self-checking testbench, ``vbe_tb``, which
drives ``vbe_top`` through its stream ports and its AHB-Lite slave as the
interface specification describes them. Every output beat is compared bit
for bit against a reference model inside the bench. The same bench stands
for the partition. Sign-off tests ``vbe_part`` in place as ``u_part0`` of
the top, so every partition result also passes through the top's
distributor, clamp and gatherer. The bench has twelve runs, each chosen by
a ``+test=`` plusarg, and no run overrides a parameter or reaches inside
the design.


Reference model
===============

The model is a SystemVerilog package in the bench (``vbe_ref``). It holds
one stripe as 170 columns by H rows and computes each output straight from
its window, following the specification's section Function: the clamp per
direction (section Radius clamp), three horizontal stages over all 170
positions, the crop to 128 columns, and three vertical stages, each
rounded with N(sum, L) and the reciprocal table of section Rounding. It
keeps no running sums, so it checks the stages' incremental arithmetic
independently. Input and output beats are packed as the interface
specification gives them, with tlast and the stripe index and stripe-start
bit in tuser.

The bit-exact Python model of the design is the second reference. It
writes stream vectors (nine stripes over five frames, 256 columns wide and
16 or 20 rows high), and the run ``test=model`` checks both that the bench's
model gives the same beats and that the design matches the vectors. A
mismatch message says which of the three disagrees.


Checks in every run
===================

- Every ``m_axis`` beat is compared with the next expected beat of its
  TDEST (data, tlast and tuser). A beat with nothing pending fails, and so
  do expected beats still missing after 20,000 cycles without a handshake.
- A beat offered on ``m_axis`` stays unchanged until ``m_axis_tready``
  takes it.
- ``s_axis_tready`` and ``m_axis_tvalid`` are low for as long as
  ``core_rst_n`` is asserted, and already low just after it falls.
- IDLE and BUSY transfers get an OKAY response with no wait state, and the
  slave is ready and OKAY while ``hresetn`` is asserted.
- A watchdog ends the run as failed after 150 us of simulated time.

Most runs end by reading STATUS until every partition is idle and by
checking the IN_PIXELS and OUT_PIXELS counters against the pixels that the
bench sent and received.


Runs
====

Radii are drawn before the clamp, so a maximum above 7 also tests the
clamp to 7. Frame sizes are per partition, and stripes go through the
row interleave of the interface specification unless the run says
otherwise.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 12 36 30 22

   * - Run
     - Stimulus
     - Checks beyond those of every run
     - Specification feature
   * - ``test=smooth``
     - Three stripes for each partition, frames 256 or 384 wide and 16 to
       28 rows high, random pixels, radius maps that step by at most one
       (maximum 7 to 15), 10% gaps at the source, sink ready 30 to 100%
     - Counters, STATUS idle
     - Windows, running sums at one pixel per cycle, rounding
   * - ``test=steps``
     - Random, jumpy and block radius maps up to 15, checker pixels, sink
       ready 90%
     - STALL_CYCLES_0 is not zero after random radii
     - Running sums with steps above one (extra tap cycles in both
       directions)
   * - ``test=edges``
     - r = 7 and 15 over whole frames from 128 to 8192 wide and 16 to 32
       high, first and last stripes (k = 0, 62, 63), full-scale, checker
       and ramp pixels, then a second set of frame sizes with 17 and 19
       rows and triangle and smooth maps
     - Counters, STATUS idle
     - Radius clamp at frame and stripe edges, minimum height, full-scale
       rounding
   * - ``test=backpressure``
     - Two stripes for each partition with ``m_axis_tready`` low for 7,000
       cycles, high for 600, low for 4,000, then ready 40%
     - The source backs up (at least 1,000 wait cycles), output is offered
       while blocked, STALL_CYCLES of every partition is not zero
     - FIFOs and credit loops
   * - ``test=noninterleaved``
     - Whole stripes per TDEST in list order, 5% gaps, sink ready 60 to
       100%
     - No deadlock, counters
     - Interleave, the rate of a source that does not interleave
   * - ``test=ahb``
     - Reset values, reads and writes of every register, ERROR cases
       (sizes, misaligned, unmapped and read-only addresses, bad widths
       and heights), BUSY, deselected and stalled address phases,
       back-to-back transfers, frame size and enable changes during
       stripes, a counter clear racing with traffic, a disabled partition
     - Register contents after each case, the checked-write wait state,
       frame size sampled at a stripe's first beat, a discarded stripe at
       full rate, STATUS busy and discarding, counter bounds after the
       clear
     - Registers, configuration timing, disabled partitions
   * - ``test=reset_core``
     - Core resets of 16 cycles during traffic on 8192-wide frames, placed
       at every phase of the ``s_axis`` and ``m_axis`` handshakes, new
       stripes offered from the release on, then a reset when idle
     - Every handshake phase was hit, CTRL and the registers survive,
       counters read zero after the reset, traffic after it
     - Core reset alone, the reset gating of the handshake outputs
   * - ``test=reset_fabric``
     - ``hresetn`` during traffic with writes issued in reset, then an idle
       fabric reset with a write in its first cycle
     - Registers back at reset values, writes in reset ignored, running
       stripes finish and the next ones are discarded, counters kept
     - Fabric reset alone, first transfer after a reset
   * - ``test=reset_both``
     - Core, fabric and both resets, each swept over nine core cycles
       after a CTRL write, with background traffic on three partitions,
       then ``hresetn`` applied and released inside a longer core reset
     - The enable of partition 3 that the core applies, seen in STATUS,
       registers after the sweep, traffic after it, STATUS and counters
       zero while the core stays in reset
     - Resets applied together, the configuration handshake
   * - ``test=drain``
     - One stripe for each partition with the input stopped after it,
       then four back-to-back stripes for each with no gaps
     - Every row leaves with no further input, at most 1,800 stall cycles
       at each stripe change
     - Stripe-end flags and the vertical flush
   * - ``test=model``
     - The Python model's vectors, in runs of stripes that share a frame
       size, sink ready 90%
     - The bench's model agrees with the vectors
     - The two reference models agree bit for bit
   * - ``test=workload``
     - A 384 x 64 stripe for each partition, triangle radii up to 7, no
       gaps, sink always ready
     - Prints the throughput over a window inside every stripe (``FIGURE
       pixels_per_cycle``)
     - Throughput of 3.96 input pixels per cycle, the activity for power

The twelve runs take 32.1 s of wall time together in the sign-off bench
check of run V1, against the 40 s that sign-off allows.


Coverage
========

Sign-off's coverage check runs all twelve runs on the RTL of ``vbe_part``
and asks for 90% of lines and of branches.

.. list-table:: Coverage of vbe_part
   :header-rows: 1

   * - Run
     - Lines
     - Branches
   * - P6
     - 100% (584 of 584)
     - 99.5% (193 of 194)
   * - V1
     - 100% (584 of 584)
     - 99.5% (193 of 194)
   * - P8
     - 100% (584 of 584)
     - 99.5% (193 of 194)
   * - P11
     - 100% (584 of 584)
     - 99.5% (193 of 194)

The branch that is never taken is the non-zero arm of the extra-operation
count in ``vbe_vbox`` at a stripe's first centre row. The clamp gives
rv = 0 on row 0, so the first centre row always has a one-row window and
that arm cannot be reached through the top.


Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and the bench must catch 26 and 14 of them. A mutant that a proof shows to
change no output is replaced by the next one. The numbers below are those
of the default draw.

.. list-table:: Mutants in vbe_part
   :header-rows: 1

   * - Run
     - All modules
     - Control
     - Not caught
   * - P6
     - 30 of 30 (100%)
     - 18 of 20 (90%)
     - 91 and 108 survive, 27, 30, 105 and 106 proved equivalent
   * - V1
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 27, 91 and 108 survive, 105 and 106 proved equivalent
   * - P8
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 27, 91 and 108 survive, 105 and 106 proved equivalent
   * - P11
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 27, 91 and 108 survive, 2 control mutants proved equivalent

Mutant 21 hangs the bench, which counts as caught. Mutant 27 was proved
equivalent in P6 but left undecided in the later run and in a repeat of
its mutants check, so it counts as a survivor there and mutant 30 was not
drawn. No stimulus can catch the survivors, for the reasons below, so the
bench has no run aimed at them.

Equivalent and unobservable mutants
-----------------------------------

The vertical stage's operation pipeline has a valid bit per stage, which
the reset clears, while the operation fields have no reset. Outside a
reset, a stage whose valid bit is low holds a bubble. Its first-operation
and last-operation flags are 0, because only an issued operation sets
them, and it adds no taps, because the tap operands are gated by the valid
bit of stage 5. At the first edge of a reset, the operations in flight
keep their fields but lose their valid bits, and they leave the pipeline
over the next seven edges.

Mutant 27, ``chroma_before[0]`` stuck at 0 in the comparison of
``move_cycles`` in the third horizontal stage (chroma), is equivalent. The
comparison only changes its result when the two radii are equal, and both
arms then give a distance of 0.

Mutant 30, the reset condition of ``odd_tag`` inverted in the second
vertical stage, and mutant 106, the reset assignment of ``even_tag``
inverted in the same stage, are equivalent. They change the tap tags only
during a reset and for at most five edges after it, until the walks (which
the reset clears) have refilled them. A tag is used only together with the
valid bit of stage 5, and the first operation after a reset reaches stage
5 no sooner than eight edges after the release.

Mutant 91, ``op_valid[6]`` stuck at 1 in the enable of ``sum_chroma`` in
the second vertical stage, is equivalent. A bubble adds zero to the sum,
so only the operations in flight at a reset change ``sum_chroma``, during
and just after the reset. The first operation after the release starts a
column, because the reset clears the column's continue flag, and it loads
the sum without reading it. The sum is read only by the further operations
of a column, by the write-back of a column's last valid operation and by
the normalizer, whose result leaves the stage only with a valid output.
The proof reached its frame limit without a result, so sign-off keeps it
as a survivor.

Mutant 108, ``op_valid[3]`` stuck at 1 in ``ring_write`` of the third
vertical stage, changes no output of ``vbe_top``. An operation in flight
at a reset that is the last one of an odd column now writes its pair into
the ring within three cycles of the reset's first edge. The bank enables
are reset, so such a write reaches a bank only if the partition's reset
lasts fewer than four edges, and otherwise the mutant changes only the
address and write-data registers of an idle bank. ``core_rst_n`` must be
low for at least 16 cycles (interface specification, section Resets). Even
a shorter reset would only put an old pair into a row that the next stripe
writes before it reads it, because the clamp keeps rv at most y. At the
partition's own ports, where a reset of one cycle and a radius above the
row index are possible inputs, the mutant can be seen, so it is not
equivalent there and stays a survivor.

Mutant 105, the wrap compare of the write pointer in the third vertical
stage's input FIFO stuck at 0, is equivalent. The FIFO is 16 deep, so the
4-bit pointer wraps from 15 to 0 without the compare.

We confirmed the readings of 91 and 108 in simulation. Each mutant was
written into a copy of the RTL, in every partition, with a monitor beside
it. All twelve runs pass with either mutant. Mutant 108 fired only inside
a reset and never changed a bank enable, and mutant 91 changed
``sum_chroma`` only in ``test=reset_core`` and ``test=reset_both``, never
in a cycle that reads it.


Mutants in vbe_top
------------------

The top's mutants check in the first sign-off run on T14 left mutant 9
of the draw over all modules and mutant 95 of the control draw alive (29
of 30 and 19 of 20 caught). Mutant 9 can be seen at the ports, and
``test=reset_both`` now catches it. Mutant 95 is equivalent. In the
sign-off runs repeated on P11 and T14 with the new check, the partition's
figures are unchanged (29 of 30 and 18 of 20, survivors 27, 91 and 108 as
above) and the top catches 30 of 30 and 19 of 20, mutant 95 being the one
survivor.

Mutant 9, ``!core_rst_q`` stuck at 0 in the enable of the core-side clock
gate in ``vbe_cfg_sync``, keeps that gate closed during a core reset. The
core's copy of the configuration and its status snapshot then keep their
old values through the reset. The copy does no harm, because the first
capture after the release loads it at the same edge at which
``core_valid`` rises, and nothing uses it before then. The stale snapshot
can be seen. When ``hresetn`` is released while the core is still in
reset, the hclk side starts a transfer at once and takes that snapshot, so
STATUS and the counters read the values from before the reset until the
core is released. The fabric reset zeroes the snapshot and a core in reset takes
no new one, so the specification expects zero there. ``test=reset_both``
now ends with this case. After its last stripes it asserts
``core_rst_n``, applies ``hresetn`` for 8 hclk cycles inside that reset,
waits 60 ns and reads STATUS and the twelve counters, which must all be
zero, and only then releases the core. With the mutant, the first counter
read returns the pixel count of the last stripe.

Mutant 95, ``last_row`` stuck at 0 in the logic of ``row`` in the
distributor of partition 2, is equivalent. At the end of a stripe's last
row, ``row`` counts on to H instead of returning to 0, while
``rows_left`` stays 0 and ``vertical_limit`` is cleared as before. ``row``
is read only at a row end with ``rows_left`` above 0, where it steps the
row and gives the vertical limit of the next row. Outside a reset, which
clears both, ``rows_left`` changes only at such a row end and at a
stripe's first pixel, which also loads ``row`` with 0. It therefore stays
0 for as long as ``row`` differs, and no read sees the difference. This
holds for every input, a stripe longer than its H rows included. The
proof was left undecided, so sign-off keeps the mutant as a survivor.

We confirmed both in simulation, with each mutant written into a copy of
the RTL and the bench built as sign-off builds it. With mutant 9,
``test=reset_both`` fails at the first counter read, from its own seed
and from six others, and it passes on the RTL from the same seeds. With
mutant 95 and a monitor beside it, all twelve runs pass and ``row`` is
never read while it differs. A stronger change that skips the whole
last-row branch, so that the first row of the next stripe gets rv up to 7
instead of 0, fails in ``test=smooth``, ``test=edges``,
``test=backpressure``, ``test=reset_fabric``, ``test=drain`` and
``test=model``, because no later stage clamps rv again.


Row length check
================

Release 1.1 adds the row length check of the input stream (interface
specification, section Row length check) and ID 0x56420002. The bench
follows it with one new run, ``test=tlast``, and with a check of STATUS
bits 15:12 in every other run. It still has twelve runs, because
``test=backpressure`` and ``test=noninterleaved`` now follow each other in
one simulation. A ``+test=`` plusarg may name several tests, separated by
commas.

We joined these two because both are about flow control, both use 256 x 16
frames on all four partitions, and both end with the partitions idle and
the counters checked, so the second starts from a state that its own
checks expect and no check is lost. Backpressure runs first, because its
STALL_CYCLES check counts from the reset. Its count of source wait cycles
is now taken from the start of the test.

.. list-table:: Runs of release 1.1 that differ from release 1.0
   :header-rows: 1
   :widths: 14 36 30 20

   * - Run
     - Stimulus
     - Checks beyond those of every run
     - Specification feature
   * - ``test=backpressure,noninterleaved``
     - The stimulus of ``test=backpressure``, then that of
       ``test=noninterleaved``
     - Those of both runs
     - As for both runs
   * - ``test=tlast``
     - Bad rows on each TDEST in turn while the other three stream, real
       short and long rows in stripes that a disabled partition drops, a
       clear swept against a mismatch, resets with rows left open
     - STATUS length error of every partition after each step, the edge
       on which a clear meets a mismatch, outputs of the stripes with bad
       rows, counters at the end
     - Row length check, COUNTER_CLEAR, resets


Checks in every run
-------------------

Every STATUS read that a run already made now also compares bits 15:12
with the length errors that the bench expects, which stay 0 in every
release 1.0 run, and asks for 0 in bits 31:16. Every run also ends with
such a read 60 ns after its last test. The read in ``test=reset_both``
with ``hresetn`` inside a core reset now asks for all 32 bits at 0, and
ID must read 0x56420002 in ``test=ahb`` and ``test=reset_fabric``.


The run test=tlast
------------------

The run reads ID first and sets frames of 256 to 512 columns and 16 rows.
Each TDEST in turn then gets one stripe with bad rows, while smooth
random stripes stream on the other three and are checked against the
model as in every run. The bad rows are made by moving tlast alone. The
engine frames rows by counting beats, so no pixel moves, and the output
of the stripe with the bad rows is compared with the model too. Even
TDESTs get the short row first and odd ones the long row first, and the
opposite error puts the row boundary back.

The stripe is sent in steps, and after each step the run waits 60 ns and
reads STATUS. Bits 15:12 must then be exactly the expected ones, so an
error must show in its own partition's bit and in no other. After each
error, COUNTER_CLEAR of that partition alone must bring the bit back to 0.

.. list-table:: Steps of the stripe with bad rows (even TDESTs)
   :header-rows: 1

   * - Beats sent
     - Length error after the step
   * - Two legal rows
     - 0
   * - A row with tlast on its 21st beat (short row)
     - Set
   * - Two rows of 22 beats
     - Still set, then cleared
   * - 21 beats of the next row
     - 0
   * - Its 22nd beat, without tlast (long row)
     - Set, then cleared
   * - Its 23rd beat, with tlast
     - Set, then cleared
   * - Two legal rows and 8 beats
     - 0
   * - A 9th beat with tlast
     - Set, then cleared
   * - The 22nd beat of that row, with tlast
     - Set, then cleared
   * - Two legal rows and 21 beats
     - 0
   * - Their 22nd beat, without tlast
     - Set, then cleared
   * - 21 beats of the next row
     - 0, because the count restarted after the 22nd beat
   * - Its 22nd beat, also without tlast
     - Set, then cleared
   * - The last three rows
     - 0

Partition 2 is then disabled. It gets a dropped stripe of 8 rows with one
beat taken out of row 1 and one added to row 4, so that the short and
the long row are real, and whose last row stops after 15 beats without
tlast. The first beat of the next dropped stripe must then set the error,
because it comes while a row is open, and the first row of that stripe
must not, because a stripe's first beat starts a row. A third dropped
stripe has no tlast at all, and its error must come back after every
clear, at every 22nd beat and at none before it. STATUS must show
partition 2 discarding. Partition 2 is then enabled again, and its next
stripe is checked against the model.

A clear swept against a mismatch follows (next section). After it, every
TDEST is left in the middle of a row with its error set by an early or a
missing tlast, and a core reset must clear all four bits. The legal
stripes that follow must leave them clear, which shows that the counts
restarted from zero. Then TDEST 1 sets its error with a missing tlast,
``hresetn`` is applied alone with the stripe under way, and STATUS 60 ns
after the release must show the error again. That stripe finishes and is
checked. The run ends with every counter cleared, one legal stripe per
partition, and the counters checked.


A clear and a mismatch on one edge
----------------------------------

A mismatch that is judged on the core_clk edge of a clear still sets the
error. We find that edge from the ports through the enables. A CTRL write
and a COUNTER_CLEAR write that ride one handshake transfer act on the
same edge E, and STATUS discarding shows for a stripe's first beat
whether the enable before or after E judged it.

The sweep has 18 tries. Each try holds the core in reset and writes CTRL
with every enable inverted and then COUNTER_CLEAR with all four bits.
While the core is in reset it never acknowledges, so both writes wait in
the registers. The first capture after the release brings the
configuration from before the writes and raises ``s_axis_tready``, and
the transfer after it carries both writes. Four stripe-start beats with
tlast, one for each TDEST and each a mismatch, are then accepted in
consecutive cycles. Their offset from the rise of ``s_axis_tready`` is
swept from -1 (offered during the reset) to 16 cycles, and the order of
the TDESTs turns with each try. STATUS is read 60 ns later.

.. list-table:: Verdict for each beat of a try
   :header-rows: 1

   * - Beat
     - Length error
   * - Judged by the new enable
     - Set
   * - Judged by the old enable, and the beat one cycle later by the new
       one (judged at E)
     - Set
   * - Judged by the old enable, and the next beat also by the old one
     - Clear

The last beat of a try gets no verdict when the old enable judged it,
because it may have been judged at E. The run fails unless each of the
three cases comes up at least once. In 20 seeds the beat at E came up 2 or
3 times per sweep.

The pattern also shows that the two writes rode one transfer. The clear
was written after CTRL, and a transfer carries every register as it
stands, so the clear cannot act before E. If it acted after E, the first
beat of the new enable, judged at E + 1, would read clear, unless the
clear acted at E + 1 exactly, and that would take two captures on
consecutive edges. With a clear that wins, the beat at E reads clear and
the run fails. The enabled partitions keep single-beat stripes here, so
``m_axis_tready`` is held low during the sweep and a core reset starts
every try.


Results
-------

On the patched RTL all twelve runs pass in the sign-off bench check. They
take 17.6 s together against the 40 s allowed, ``test=tlast`` 3.1 s and
the joined run 1.8 s, on a machine that other runs shared. Sign-off's
coverage check reaches 99.6% of the top's lines (1094 of 1098) and 99.0%
of its branches (392 of 396), and every line and branch of the row length
check is covered. Its mutants check catches 30 of 30 and 19 of 20, and the
survivor is mutant 95, which is equivalent (section Mutants in vbe_top).
One mutant of the draw, a bit of the beat count inverted, falls in the new
logic and fails on the legal streams of the release 1.0 runs.

The draw puts no other mutant into the row length check, so we wrote each
of the mutants below into a copy of the patched RTL and repeated the
twelve runs. Every one of them fails at least one run.

.. list-table:: Mutants of the row length check
   :header-rows: 1

   * - Mutant
     - Runs that fail
     - First failing check
   * - Clear wins over a mismatch on the same edge
     - ``test=tlast``
     - Sweep, beat at E reads clear
   * - Clear acts one edge late
     - ``test=tlast``
     - Sweep, beat at E reads clear
   * - Row length 21
     - All twelve
     - Length error on legal streams
   * - Row length 23
     - All twelve
     - Length error on legal streams
   * - No restart after an early tlast
     - ``test=tlast``
     - Row after the short row
   * - Count stays at 22 after a missing tlast until the next tlast
     - ``test=tlast``
     - Second 22nd beat without tlast, in the enabled and in the dropped
       stripe
   * - Count runs on after a missing tlast (wraps at 32)
     - ``test=tlast``
     - Second 22nd beat without tlast
   * - Missing tlast not a mismatch
     - ``test=tlast``
     - 22nd beat of the long row
   * - Dropped beats not checked
     - ``test=tlast``
     - Real short row in the dropped stripe
   * - Stripe start neither checked nor starting a row
     - ``test=tlast``
     - Stripe start with the row open
   * - Stripe start with the row open not a mismatch
     - ``test=tlast``
     - Stripe start with the row open
   * - Stripe start not starting a row
     - ``test=tlast``
     - First row of the stripe after the open row
   * - STATUS bits 15:12 in reverse order
     - ``test=tlast``
     - Short row of TDEST 0 shows in bit 15
   * - Clear bit of the next partition
     - ``test=tlast``
     - COUNTER_CLEAR of TDEST 0
   * - Clear ignored
     - ``test=tlast``
     - COUNTER_CLEAR of TDEST 0
   * - Error not sticky
     - ``test=tlast``
     - Short row of TDEST 0
   * - Count not reset
     - ``test=reset_core``, ``test=reset_both``, ``test=tlast``
     - Legal stripes after a core reset
   * - Error not reset
     - ``test=tlast``
     - STATUS after a core reset
   * - ID left at 0x56420001
     - ``test=ahb``, ``test=reset_fabric``, ``test=tlast``
     - ID read
