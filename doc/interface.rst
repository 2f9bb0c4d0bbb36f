======================
Shetland-VBE interface
======================

From outside, Shetland-VBE is a 192-bit AXI4-Stream input and a 160-bit
AXI4-Stream output on ``core_clk``, an AHB-Lite register slave on ``hclk``
and the scan ports. Stripes come in on the input stream, each addressed to
one of the four partitions by TDEST, and leave blurred on the output stream
with the same TDEST and stripe index. The registers enable the partitions,
give each one its frame size and report status and counts. This document
gives everything that can be seen at these ports and at the partition link,
and the rest of the design is in the specification.


Ports
=====

.. list-table:: vbe_top ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.188 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to core_clk
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - Input beat accepted
   * - ``s_axis_tdata``
     - in
     - 192
     - core_clk
     - Eight pixels with radii
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - Last beat of a row
   * - ``s_axis_tuser``
     - in
     - 7
     - core_clk
     - Bit 0 first beat of a stripe, bits 6:1 stripe index
   * - ``s_axis_tdest``
     - in
     - 2
     - core_clk
     - Partition
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - Output beat accepted
   * - ``m_axis_tdata``
     - out
     - 160
     - core_clk
     - Eight pixels
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - Last beat of a row
   * - ``m_axis_tuser``
     - out
     - 7
     - core_clk
     - Bit 0 first beat of a stripe, bits 6:1 stripe index
   * - ``m_axis_tdest``
     - out
     - 2
     - core_clk
     - Partition
   * - ``hsel``
     - in
     - 1
     - hclk
     - Slave select
   * - ``haddr``
     - in
     - 12
     - hclk
     - Byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - hclk
     - Write
   * - ``hsize``
     - in
     - 3
     - hclk
     - Transfer size, only word (3'b010) is accepted
   * - ``hwdata``
     - in
     - 32
     - hclk
     - Write data
   * - ``hready``
     - in
     - 1
     - hclk
     - Previous transfer complete
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - This slave's transfer complete
   * - ``hrdata``
     - out
     - 32
     - hclk
     - Read data
   * - ``hresp``
     - out
     - 1
     - hclk
     - ERROR when high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 11
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 11
     -
     - Scan chain outputs


Input stream
============

Every beat carries eight pixels. Lane i is ``s_axis_tdata[24i+23:24i]``.

.. list-table:: Input lane
   :header-rows: 1

   * - Bits of the lane
     - Content
   * - 9:0
     - Y
   * - 19:10
     - C (Cb on even frame columns, Cr on odd ones)
   * - 23:20
     - radius r, 0 to 15 (values above 7 act as 7)

A stripe k of a frame W wide is 170 pixels a row, for frame columns
128k - 21 to 128k + 148, and pixel s of the row sits in beat s/8, lane
s mod 8. A row is therefore 22 beats. The 22nd beat carries two pixels in
lanes 0 and 1, its other lanes are ignored, and it has ``s_axis_tlast``
set. Pixels outside the frame (in the apron of the first and last stripes)
may hold any value.

For each TDEST the source sends whole stripes. A stripe's first beat has
``s_axis_tuser[0]`` set and its index k (0 to W/128 - 1) in
``s_axis_tuser[6:1]``, and the stripe is then exactly H rows of 22 beats,
where H is that partition's height as sampled at the first beat. The index
on later beats is not used. The engine counts beats and rows itself, so a
stripe of the wrong length gives undefined output for its partition. Release
1.0 does not look at ``s_axis_tlast``. From release 1.1 the top checks every
row's length against it and reports a bad row in STATUS (see Row length
check below). Neither release checks the number of rows. After a core reset, the
first beat for each TDEST must be a stripe's first beat. Stripes of one
frame may go to any partitions in any order, because every stripe is
filtered on its own.

Row length check
----------------

This check is new in release 1.1. For each TDEST the top counts the
accepted beats of the current row. A row starts at a stripe's first beat
(``s_axis_tuser[0]`` set) and at the beat after the previous row's last
beat. ``s_axis_tlast`` must be set on the 22nd beat of every row and on no
other beat, and a stripe's first beat must come when the previous row is
complete. A beat that breaks the rule sets the length error of its
partition, STATUS bit 12 + p, which stays set until it is cleared.

.. list-table:: Row length cases
   :header-rows: 1

   * - Beat of the row
     - ``s_axis_tlast``
     - Length error
     - Next beat is counted as
   * - 1 to 21
     - 0
     - unchanged
     - the next beat of the row
   * - 1 to 21
     - 1 (short row, or tlast on an early beat)
     - set
     - beat 1 of a new row
   * - 22
     - 1
     - unchanged
     - beat 1 of a new row
   * - 22
     - 0 (tlast missing, or a long row)
     - set
     - beat 1 of a new row
   * - a stripe's first beat while the row has 1 to 21 beats (a row cut
       short without tlast)
     - either
     - set
     - as for beat 1 of a row

A stripe's first beat is always beat 1 of a row. For example, a row of 23
beats with tlast on the last one sets the error at its 22nd beat and again
at its 23rd, which counts as beat 1 of a row with tlast, and the next row is
counted from its first beat. A source that never sets tlast sets the error
again every 22 beats, so it shows again after every clear. The number of
rows in a stripe is not checked.

Every accepted beat is checked, also the beats of a disabled partition's
dropped stripes, so that software can see a source's faults before it
enables the partition. Dropping follows ``s_axis_tuser[0]`` alone, as in
release 1.0, so a bad stripe dropped while the partition is disabled
leaves nothing behind for the next stripe. The check changes nothing in the
stream: the beats are passed on as received, with the same timing at the
ports as in release 1.0. The engine frames rows by counting beats, so a
stripe whose rows are bad only in their tlast, with the right number of
beats, is still filtered correctly, while a stripe with a wrong number of
beats gives undefined output for an enabled partition until a core reset.
The error therefore says that the source broke the row rule, not whether
the partition's output is still good.

A beat is judged in the cycle after it is accepted, when it sits in the
input port register, and ``s_axis_tready`` low holds it at the port, so
every beat is judged once. An error shows in STATUS at most 30 ns after its
beat is accepted (the judging edge plus the snapshot's age, see
Configuration and status transfer). COUNTER_CLEAR bit p clears length
error p on the core_clk edge on which it clears the partition's three
counters. A mismatch judged on that same edge still sets the error, so that
no error is lost to a clear. Software that clears the counters at every
frame should read STATUS first, since an error set between that read and the
clear is cleared with the counters. A core reset clears the errors and the
beat counts. ``hresetn`` only hides the hclk side's snapshot, so the
errors are kept in the core, and the first snapshot shown after the release
shows them again, at most 25.9 ns after ``hresetn`` rises. A STATUS read of
0 right after ``hresetn`` therefore does not mean that no error is set.

Interleave
----------

The input stream is in order, and each partition has a queue of 128 beats
in the top. A beat for a partition whose queue is full holds
``s_axis_tready`` low, which blocks the beats for every other partition
behind it. To keep all four partitions busy, the source sends rows to the
partitions in turn, 22 beats for TDEST 0, then 1, 2 and 3, and it never runs
more than 128 beats ahead on one TDEST compared with the others. Row
interleave at full rate needs 88 beats every 170 cycles, about 0.52 beats a
cycle, since the 22nd beat of a row carries two pixels (four pixels per
cycle, 4.75 Gpixel/s including the apron).

A source that sends a whole stripe to one TDEST before moving to the next
still gets correct results, with no deadlock. After 128 beats it waits for
that one partition, so the block runs at about a quarter of its rate, about
1.19 Gpixel/s, below the 2.65 Gpixel/s that four UHDp60 channels need.


Output stream
=============

Lane i is ``m_axis_tdata[20i+19:20i]``, with Y in bits 9:0 and C in bits
19:10 of the lane. An output row is the 128 columns of the stripe in 16
beats, column c = 8b + i in beat b and lane i, which is frame column
128k + c. ``m_axis_tlast`` marks the 16th beat of every row. The first beat
of a stripe has ``m_axis_tuser[0]`` set, and every beat carries the stripe
index in ``m_axis_tuser[6:1]`` and the partition in ``m_axis_tdest``. A
stripe is H rows, with the H that was sampled at its first input beat. A
disabled partition's stripes produce no output.

For one TDEST, stripes and beats leave in the order they came in. Between
TDESTs the order is free. Once ``m_axis_tvalid`` is high, the beat is held
until ``m_axis_tready`` takes it, except when the core reset asserts.


Partition link
==============

Each partition is joined to the top by a narrow link with credit flow
control. Every partition port is registered at its pin, ``core_rst_n``
included.

.. list-table:: vbe_part ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset from the top, active low
   * - ``pix_in_valid``
     - in
     - 1
     - One pixel, for one cycle
   * - ``pix_in_data``
     - in
     - 28
     - Y in 9:0, C in 19:10, rh in 23:20, rv in 27:24
   * - ``pix_in_stripe_start``
     - in
     - 1
     - First pixel of a stripe (s = 0, y = 0)
   * - ``pix_in_row_end``
     - in
     - 1
     - Last pixel of a row (s = 169)
   * - ``pix_in_stripe_end``
     - in
     - 1
     - Last pixel of a stripe (s = 169, y = H - 1), with row end also set
   * - ``pix_in_credit``
     - out
     - 1
     - One credit returned, for one cycle
   * - ``pix_out_valid``
     - out
     - 1
     - One pixel, for one cycle
   * - ``pix_out_data``
     - out
     - 20
     - Y in 9:0, C in 19:10
   * - ``pix_out_stripe_start``
     - out
     - 1
     - First pixel of a stripe (c = 0, y = 0)
   * - ``pix_out_row_end``
     - out
     - 1
     - Last pixel of a row (c = 127)
   * - ``pix_out_stripe_end``
     - out
     - 1
     - Last pixel of a stripe (c = 127, y = H - 1), with row end also set
   * - ``pix_out_credit``
     - in
     - 1
     - One credit returned, for one cycle
   * - ``busy``
     - out
     - 1
     - The partition holds a pixel whose outputs have not all left
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains

Pixels cross the link in stripe order, rows top to bottom, positions left
to right. Flags are sent in the same cycle as their pixel. A partition
receives 170 x H pixels and returns 128 x H for every stripe.

On the input link the distributor keeps a credit counter that resets to 12,
the depth of the partition's input FIFO. It sends a pixel only while the
counter is above zero, counts down for every pixel and up for every
``pix_in_credit`` pulse. The partition pulses ``pix_in_credit`` once for
each entry that leaves its input FIFO. The output link works the same way
the other round. The partition's counter resets to 16, and the top's
gatherer has a 16-entry FIFO for the partition and pulses ``pix_out_credit``
once for each entry that leaves it. Partitions 0 and 3 have one link stage
in the top, a register on every link signal in both directions, and 1 and 2
have none.


Registers
=========

Registers are 32-bit words on ``hclk``, at ``haddr[11:0]``. Fields not shown
read as 0, and writes to them are ignored. Counters are 32 bits and wrap.

.. list-table:: Register map (p = 0 to 3)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] identifier
     - 0x56420002 from release 1.1, 0x56420001 in release 1.0
   * - 0x004
     - CTRL
     - RW
     - [3:0] enable of partition p in bit p
     - 0x0
   * - 0x008
     - STATUS
     - RO
     - [3:0] busy, [7:4] input queue not empty, [11:8] discarding,
       [15:12] length error (from release 1.1, reads 0 in release 1.0),
       bit p of each field for partition p
     - 0x0
   * - 0x00C
     - COUNTER_CLEAR
     - WO, reads 0
     - [3:0] a 1 in bit p clears the three counters of partition p and,
       from release 1.1, its length error
     - 0x0
   * - 0x010 + 0x10 p
     - WIDTH_p
     - RW
     - [13:0] frame width, a multiple of 128 from 128 to 8192
     - 3840
   * - 0x014 + 0x10 p
     - HEIGHT_p
     - RW
     - [12:0] frame height, 16 to 8191
     - 2160
   * - 0x100 + 0x10 p
     - IN_PIXELS_p
     - RO
     - [31:0] pixels sent to partition p
     - 0
   * - 0x104 + 0x10 p
     - OUT_PIXELS_p
     - RO
     - [31:0] pixels received from partition p
     - 0
   * - 0x108 + 0x10 p
     - STALL_CYCLES_p
     - RO
     - [31:0] core cycles in which the distributor of partition p holds a
       pixel and has no credit
     - 0

WIDTH and HEIGHT are at 0x010, 0x014, 0x020, 0x024, 0x030, 0x034, 0x040 and
0x044. Every other address is unmapped. STATUS bit busy[p] is set while
partition p, or its distributor, gatherer or output queue in the top, holds
pixels of p. The sender is not included, so busy[p] can clear while up to
four beats of p still wait for ``m_axis_tready``. Queue not empty[p] says
that the partition's input queue in the top holds a beat, and discarding[p]
is set from the first beat of a discarded stripe until the next stripe for p
is accepted with p enabled. Length error[p] is set by a row of the wrong
length on TDEST p (see Row length check). STATUS and the counters read from
the latest status snapshot (see the next section), and read 0 after
``hresetn`` until the first snapshot taken after it (see Fabric reset
alone). The counters count only pixels of stripes that were not discarded. At most 135 beats accepted
at ``s_axis`` for p can have pixels that IN_PIXELS_p has not yet counted,
and at most 1,087 pixels counted in OUT_PIXELS_p can still wait for
``m_axis``.

A transfer is a cycle with ``hsel``, ``hready`` and ``htrans`` NONSEQ or
SEQ. IDLE and BUSY get OKAY with no wait state. A word write to WIDTH or
HEIGHT gets exactly one wait state, because its value is checked in a
register before the slave answers, so it takes two data-phase cycles when it
is accepted. Every other transfer completes with no wait state, also one
whose address phase is on the first ``hclk`` edge after ``hresetn`` rises
(see Resets). Bursts are taken as single transfers. The
slave answers ERROR for:

* ``hsize`` other than a word,
* ``haddr[1:0]`` not zero,
* an unmapped address,
* a write to a RO register,
* a WIDTH write whose bits 13:0 are 0, not a multiple of 128, or above 8192,
* a HEIGHT write whose bits 12:0 are below 16.

An ERROR takes two cycles of the data phase, the first with ``hreadyout``
low and ``hresp`` high and the second with both high. Only a WIDTH or
HEIGHT write refused for its value has the wait state first, with ``hresp``
low, so it takes three cycles. One refused for its size or address gets the
two ERROR cycles at once. A write answered ERROR has no effect (an errored
COUNTER_CLEAR clears nothing). A read that follows a write to the same
register returns the written value.


Configuration and status transfer
=================================

The registers live on ``hclk`` and the core needs a copy of the
configuration. ``vbe_cfg_sync`` runs a continuous two-phase handshake
between the clocks. The hclk side loads a data register with the whole
configuration (enables, widths, heights and any pending counter clears) and
toggles its request. The core side sees the synchronized request differ
from its acknowledge, captures the configuration, takes a snapshot of its
status (busy, queue not empty, discarding, the twelve counters and, from
release 1.1, the four length errors) and
toggles its acknowledge. The hclk side sees the synchronized acknowledge
equal its request, captures the snapshot and starts the next transfer in
the same step. The core's copy is therefore never more than one round trip
old. A reset of either side holds that side of the handshake still and
moves neither toggle nor any data register, so the other side never sees a
transfer that was not made, and the handshake goes on from where it stood
once the reset ends.

Each direction crosses a two-flop synchronizer, with one more edge when the
toggle lands close to an edge, and the receiving side acts on the next edge.
A round trip is therefore at most 4 core_clk plus 4 hclk cycles, 13.4 ns
at the rated frequencies. Either clock may run slower than its rated
frequency, and the figures below, given at the rated frequencies, then
follow from the longer round trip.

.. list-table:: Handshake timing
   :header-rows: 1

   * - Event
     - At most
   * - Round trip
     - 13.4 ns (4 core_clk + 4 hclk cycles)
   * - A written value reaches the core's copy, after the write's data phase
     - two round trips, 27 ns
   * - Age of the snapshot that a STATUS or counter read returns, at the
       read's address phase, where the slave loads ``hrdata``
     - two round trips and one core_clk cycle, 28 ns
   * - Counter reads (and, from release 1.1, the length errors in STATUS)
       show a clear, after the COUNTER_CLEAR data phase
     - three round trips, 40.2 ns

A transfer carries the registers as they stand when it starts, so a value
that stands for less than a round trip may never reach the core. The slave
never waits for the handshake. With the core in reset, reads return the last
snapshot taken before it, and writes land in the registers. After its
release the core drops the first transfer that it takes, because that one
may have started before the release, and its copy becomes valid with the
next. The first stripe after a core reset therefore uses the registers as
they stand when ``core_rst_n`` rises, or later. ``hclk`` may stop while ``hresetn`` is high. The core keeps
its copy and keeps streaming, and for two round trips after ``hclk``
restarts a read may return a snapshot taken before or during the stop.


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Complete output beats of two or more partitions in one cycle
     - The sender reads them in one fixed rotation of TDEST 0 to 3,
       starting after the partition it read last. A partition waits from
       the cycle its queue holds a complete beat, and again after each of
       its reads while its queue is not empty. While a partition waits, at
       most three beats of other partitions are read before its own, after
       the beats that the sender had already read when it began to wait (up
       to four), whatever ``m_axis_tready`` does. So at most seven beats of
       others leave ``m_axis`` before its own. Within one TDEST beats stay
       in order.
   * - An input beat for a partition whose queue is full
     - ``s_axis_tready`` stays low until that partition's distributor reads
       a word, and every later beat waits behind it.
   * - Distributor read and receiver write on one input staging memory in
       one cycle
     - The read goes first. The receiver holds the beat in its skid buffer
       of four beats, and ``s_axis_tready`` falls only when that buffer is
       full.
   * - Both distributors of one input memory in one cycle
     - The order is free. A distributor needs a word at most every
       eighth cycle, and twice in three cycles at a row end, so neither
       keeps the other waiting long enough to lose a pixel.
   * - Gatherer write and sender read on one output staging memory in one
       cycle
     - The write goes first. The sender reads no other partition
       meanwhile and reads the waiting one once its memory is free, so the
       rotation above holds.
   * - Both gatherers of one output memory in one cycle
     - The order is free. Each gatherer takes at most one word in eight
       cycles into its write register, but a write that waited for a full
       output queue can be followed by the next two cycles later, so one
       memory can be busy with writes for up to four cycles in a row.
   * - COUNTER_CLEAR against a counter increment in the same core cycle
     - The clear wins, and the event of that cycle is not counted. Clears
       written before the next handshake transfer starts are merged into
       one.
   * - WIDTH, HEIGHT or CTRL written while a stripe of that partition is
       under way
     - The stripe finishes with the values it started with. The new values
       apply from the next stripe of that partition whose first beat is
       accepted at ``s_axis`` after the handshake has delivered them.
       Enable, width and height are sampled together at that beat and
       carried in the queue word, so the later start of the stripe in the
       distributor does not matter. Values written in separate transfers may
       reach the core in different handshake transfers, so software that
       changes width and height together writes both and waits two round
       trips before it sends the stripe. The first stripe after a core reset
       uses the registers as they stand when ``core_rst_n`` rises, or later
       (see Core reset alone).
   * - Stripe for a disabled partition
     - If the partition is disabled when the stripe's first beat is
       accepted, the whole stripe (that beat and every later beat for the
       TDEST up to the next beat with ``s_axis_tuser[0]`` set) is accepted
       and discarded. ``s_axis_tready`` never waits for the dropped stripe
       itself, but its beats can wait behind earlier beats in the skid
       buffer. No output or count is produced, STATUS shows discarding,
       and the other partitions keep running. Enabling the partition takes
       effect at its next stripe, and disabling it lets a stripe under way
       finish.


Resets
======

Each domain has its own reset with asynchronous assertion. Inside, a
synchronizer releases it on the domain's own clock, and ``test_mode``
bypasses the synchronizer. No port accepts a transfer while the logic behind
it is in reset. ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the
asynchronously asserted reset, so they fall as ``core_rst_n`` falls, not at
the next edge. While ``hresetn`` is low the slave answers every cycle with
``hreadyout`` high and ``hresp`` low and writes nothing (AHB-Lite masters
issue only IDLE in reset).

Core reset alone
----------------

All core_clk state clears, which includes the queues, the partitions, the
counters, the length errors and beat counts of the row length check, and the
core's copy of the configuration. Stripes in flight are
lost. The AHB registers keep their values, and writes made during the reset
land in them. Reads return the last snapshot taken before the reset until
the first handshake transfer after the release, which brings the core's
state just out of reset. After the release the top leaves
reset two edges after ``core_rst_n`` rises, partitions 1 and 2 five edges
after it and partitions 0 and 3 six (synchronizer 2, distribution 2, link
stage 1, pin flop 1). Each distributor waits 8 cycles after its own release
before it sends, so every partition is out of reset first. ``s_axis_tready``
rises once the receiver is out of reset and the core's copy holds a
handshake transfer started after the release, at most nine core_clk edges
plus four hclk edges (17.6 ns) after ``core_rst_n`` rises, with ``hclk``
running at its rated frequency (one round trip more otherwise). The first stripe after the
reset is therefore sampled against the registers as they stand when
``core_rst_n`` rises, or later, and never against reset values or older
ones.

The minimum length follows from how far the reset has to travel and what it
has to clear. Counted in core_clk edges:

.. list-table:: core_rst_n minimum length
   :header-rows: 1

   * - Step
     - Edges
   * - Reset synchronizer, two stages
     - 2
   * - Distribution to the partitions, two flops
     - 2
   * - Link stage of partitions 0 and 3
     - 1
   * - Partition pin flop
     - 1
   * - One edge to clear the partition's flops
     - 1
   * - Longest credit loop to empty (output link of partitions 0 and 3)
     - 9
   * - Total
     - 16

The synchronizer asserts at once, and we count its two stages anyway to
cover a fall close to an edge or a start from a random state. After a
partition has cleared, a pixel or credit launched just before can still be
on its way round its loop, and the top must still be in reset when it
arrives, so the longest loop is added. ``core_rst_n`` must be low for at
least 16 core_clk cycles (13.5 ns). The top stays in reset two edges longer
than the pin, which is further margin.

Fabric reset alone
------------------

The registers return to their reset values, and STATUS and the counters
read 0 until the second handshake transfer after the release brings a
snapshot taken after it, at most five hclk edges plus one round trip (25.9
ns) after ``hresetn`` rises. The core keeps streaming with its copy until
the first handshake transfer after the release delivers the reset values,
and from then on every partition is disabled at its next stripe start.
Stripes under way finish.

An address phase on any ``hclk`` edge after ``hresetn`` rises, the first
included, is taken and answered as at any other time, with no added wait
state. The slave's address and response flops have no reset, so they take
that transfer while the reset synchronizer still holds the registers, and
its write lands in them. In reset the master issues only IDLE, which
returns those flops to idle within two edges.

.. list-table:: hresetn minimum length
   :header-rows: 1

   * - Step
     - Edges
   * - Reset synchronizer, two stages
     - 2
   * - Synchronizer that holds the handshake's hclk side still, two stages
     - 2
   * - One edge to clear the registers and the handshake's flags
     - 1
   * - Margin
     - 3
   * - Total
     - 8

``hresetn`` must be low for at least 8 hclk cycles (20 ns). The slave's
address and response flops return to idle in the first two of them.

First transfer after a reset
----------------------------

After either reset, the first transfer on each port may come in the first
cycle after the release. A beat offered on ``s_axis`` then is accepted when
``s_axis_tready`` rises and is processed normally. ``m_axis_tready`` may be
high from the first cycle, and ``m_axis_tvalid`` stays low until an output
beat is complete. An AHB-Lite address phase on the first ``hclk`` edge
after ``hresetn`` rises is taken and answered as at any other time. Resets
applied together behave as each alone. When ``core_rst_n`` rises first, the
core waits for the fabric side's transfers, and ``s_axis_tready`` rises at
most five hclk edges, five core_clk edges and one round trip (30.1 ns)
after ``hresetn`` rises.


Scan and test
=============

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and both clocks run at 100 MHz. ``test_mode`` takes each reset
straight from its pin, bypassing the synchronizer, and ``scan_en`` opens
every clock gate. The top has 11 chains, where ``scan_in[2p+k]`` to
``scan_out[2p+k]`` is chain k of partition p (p = 0 to 3, k = 0 or 1), bits
8 and 9 are the top's core_clk chains and bit 10 its hclk chain. Scan ports
are timed with 3 ns of input and output delay in the 10 ns shift cycle.

.. list-table:: Scan chains
   :header-rows: 1

   * - Bits
     - Clock
     - Flops in release 1.1
     - Out against in, release 1.1
     - Flops in release 2.0
     - Out against in, release 2.0
   * - 0 to 7
     - ``core_clk``
     - 5,168
     - true
     - 5,168
     - true
   * - 8
     - ``core_clk``
     - 4,454
     - true
     - 4,454
     - true
   * - 9
     - ``core_clk``
     - 4,453
     - inverted
     - 4,454
     - true
   * - 10
     - ``hclk``
     - 674
     - true
     - 679
     - inverted

Every scan flop inverts, so a chain with an odd number of flops returns its
pattern inverted; the lockup latches that release 2.0 puts on some links
(transparent while the launch clock is low) do not invert and hold no bit
of the pattern. Release 1.2's repairs change the top's own flops and
release 2.0 stitches every chain again in the order of the clock tree, so
chain 9 returns its pattern true and chain 10 inverted, the other way round
from release 1.1: test patterns for release 1.1 do not fit release 2.0. A
full load is still 5,168 shift cycles. Release 2.0's counts are those of its
final netlists, read by the scan shift check (``make scan-shift``) in
release run R10, where every chain of both levels shifted its pattern
through.
