==========================
Shetland-VBE specification
==========================

Shetland-VBE blurs video with a radius that can change from pixel to pixel.
It is the blur engine of our four-channel UHD effects processor, built in
ASAP7 at 1.188 GHz. The frame store hands us each image as vertical stripes,
and every stripe goes through three horizontal box filters and then three
vertical ones, so the result approaches a Gaussian of the requested radius.
Four identical partitions (``vbe_part``) do the filtering, each on its own
stripe at one pixel per core cycle. The top (``vbe_top``) holds the stream
ports, the staging memories, the frame-edge clamp and the AHB-Lite
registers. What is seen at the ports and registers is given in the interface
specification. The whole block is about 99,000 placed cells and 64 SRAM
macros.


Function
========

Pixels and stripes
------------------

A frame is W columns by H rows, with W a multiple of 128 (128 to 8192) and
H from 16 to 8191. It is cut into W/128 stripes. Stripe k covers output
columns 128k to 128k+127 and carries 21 apron columns on each side, so an
input row of a stripe is 170 pixels and an output row is 128. Position s
(0 to 169) of stripe k is frame column x = 128k - 21 + s. A stripe always
runs the full frame height, and each stripe is filtered on its own, so the
engine never needs to know which stripes make up a frame.

Pixels are 4:2:2 with a 10-bit Y and a 10-bit C. C is Cb on even frame
columns and Cr on odd ones. Every input pixel also carries a 4-bit radius r.

Windows
-------

Each box stage sums a window of 2r'+1 samples centred on the output and
scales the sum by the reciprocal of the window length. r' is the clamped
radius described below, and it is never above 7, so windows are 1 to 15
long. Three stages of reach 7 use exactly the 21 apron columns.

Luma uses the window as it is. Chroma is filtered per component over the
same span of the picture, which means a horizontal chroma window holds only
the same-component samples at even offsets, 2rc+1 samples with
rc = floor(rh/2). The components therefore never mix. A vertical stage sees
one component per column, so its chroma window is the full 2rv+1 rows, the
same as luma. Written out, with the same clamped radius in all three stages
of a direction::

    Y'[s] = N(sum Y[s+j],  j = -rh .. rh,  2rh+1)
    C'[s] = N(sum C[s+2j], j = -rc .. rc,  2rc+1)      horizontal
    Y'[y] = N(sum Y[y+j],  j = -rv .. rv,  2rv+1)      vertical, C the same

Radius clamp
------------

The top clamps the radius separately for each direction, so that a window
never leaves the frame or the stripe but is never cut where the picture
continues::

    rh = min(r, 7, s, 169 - s, x, W - 1 - x)       rh = 0 when x < 0 or x >= W
    rv = min(r, 7, y, H - 1 - y)

Both clamped radii travel with the pixel. A clamp keeps neighbouring radii
within one of each other in its own direction whenever r does, and it makes
the first window of every row and of every stripe a single sample, so the
running sums start from zero with no extra taps. Apron pixels outside the
frame get rh = 0 and carry any value, because they never reach a kept
output. The table shows a few pixels of a 3840 x 2160 frame with r = 7.

.. list-table:: Clamped radii in a 3840 x 2160 frame, r = 7
   :header-rows: 1

   * - Frame pixel (x, y)
     - Stripe k, position s
     - rh
     - rv
     - Note
   * - (1000, 0)
     - 7, 125
     - 7
     - 0
     - full 15-pixel row window, single-row column window
   * - (1000, 1080)
     - 7, 125
     - 7
     - 7
     - interior pixel
   * - (3, 2158)
     - 0, 24
     - 3
     - 1
     - three columns from the left edge, one row from the bottom
   * - (3839, 100)
     - 29, 148
     - 0
     - 7
     - last frame column
   * - (1005, 500)
     - 7, 130
     - 7
     - 7
     - kept output of stripe 7
   * - (1005, 500)
     - 8, 2
     - 2
     - 7
     - apron of stripe 8, clamped by the stripe edge, never kept
   * - (-5, 500)
     - 0, 16
     - 0
     - 7
     - apron outside the frame

Running sums
------------

A stage keeps a running sum and moves it by one position per pixel. Let d
be the change of radius from the previous centre. When d is -1, 0 or 1, the
window gains and loses two taps in all (one entry and one exit, two entries,
or two exits). Otherwise it gains or loses 2 abs(d) taps. The update is
sum + entry - exit + correction, a four-operand 14-bit add done in one
cycle. On a step of one the correction operand carries the second entry or
exit and the opposite tap is zero. Taps beyond two take extra cycles
through the correction operand, and the stage holds its input meanwhile
(one cycle per pair of taps horizontally and per tap vertically, as the
stage sections explain). A radius map that steps by at most one therefore runs at one pixel
per cycle. Sums are 14 bits because 15 samples of 1023 (15,345) fit.

Rounding
--------

Every stage rounds back to 10 bits with ::

    N(sum, L) = (sum * R(L) + 32768) >> 16,    R(L) = round(65536 / L)

.. list-table:: Reciprocal table
   :header-rows: 1

   * - L
     - 1
     - 3
     - 5
     - 7
     - 9
     - 11
     - 13
     - 15
   * - R(L)
     - 65536
     - 21845
     - 13107
     - 9362
     - 7282
     - 5958
     - 5041
     - 4369

R(1) = 2^16 needs a seventeenth bit, so the multiplier is 14 x 17. As an
example, samples 100, 101 and 103 give N(304, 3) = (304 * 21845 + 32768)
>> 16 = 101.

The result always fits 10 bits. R(L) is within 1/2 of 65536/L, so
L * R(L) <= 65536 + L/2, and with sum <= 1023 L ::

    sum * R(L) + 32768 <= 1023 (65536 + L/2) + 32768 < 1024 * 65536

whenever L < 64. The worst entries are L = 9 and 11, where L * R(L) = 65538
and a full-scale window gives 67,078,142 >> 16 = 1023. The reference model
fixes every bit, and the testbench compares every output bit against it.


Partition
=========

A partition takes one pixel per cycle over its input link, runs the six
stages and returns one pixel per cycle over its output link. Stages are
joined by small FIFOs with credit flow control. Nothing stalls inside a
stage. Valid bits travel with the data, and a stage holds only its own
input, when it needs extra tap cycles or has no downstream credit. This
keeps SRAM read data out of every stall path.

.. list-table:: Partition units
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - ``vbe_part_in``
     - Input FIFO behind the credit link from the top
     - 12 entries of flops
   * - ``vbe_hbox`` x3
     - Horizontal box stage, centre 7 pixels behind its input
     - 16-pixel delay line, radius pipeline
   * - ``vbe_hcrop``
     - Keeps stripe positions 21 to 148 for the vertical stages
     - none
   * - ``vbe_vbox`` x3
     - Vertical box stage, centre 7 rows behind its input
     - 4 x 256x64 history, 1 x 128x64 sums
   * - ``vbe_norm`` x12
     - Reciprocal table and 14 x 17 multiplier, two cycles, one for luma and
       one for chroma in every stage
     - none
   * - ``vbe_part_out``
     - Output FIFO behind the third vertical stage and the credit link to
       the top
     - 16 entries of flops

The FIFO behind each horizontal stage has 12 entries and the one behind each
vertical stage 16 (the last of them is ``vbe_part_out``). How these depths
follow from the credit loops is shown below.

Horizontal stage
----------------

The stage keeps the last 16 pixels, from centre - 8 to centre + 7, in a flop
delay line. That covers every entry, exit and correction tap of luma and of
both chroma components. Chroma keeps two sums, one per component, and each
is updated every second pixel as its window steps from centre - 2 to centre.
Its exit tap can then be centre - 8, which sets the length of the line. Tap
selects are decoded one cycle ahead from the radii, so the one-cycle
recurrence holds only the four-operand add and the sum register. A radius
step of d > 1 holds the input for d - 1 extra cycles, because each extra
cycle takes one tap through the entry or exit operand and one through the
correction operand. The vertical stage, which reads its taps from the
SRAMs, spends one extra cycle per tap beyond two.

Output position s is released by input s + 7, so the first seven inputs of a
row release nothing. Stage 1 produces positions 0 to 162, stage 2 0 to 155
and stage 3 0 to 148. The row-end and stripe-end flags leave a stage with
the output that their input pixel releases, seven positions earlier, so they
reach the crop with position 148 and a stripe drains without any further
input. The crop keeps positions 21 to 148 as output columns c = s - 21 and
moves the stripe-start flag to position 21.

Vertical stage
--------------

The stage keeps a ring of the last 16 rows of its 128 columns in four
single-port 256x64 memories, two pixels (20 bits each) to a 64-bit word.
Column 2w sits in bits 19:0 (Y in 9:0, C in 19:10) and column 2w+1 in bits
39:20, and bits 63:40 are zero. For word column w = c/2 (0 to 63), word
(row, w) lives in bank w mod 4 at address 16 * (row mod 16) + w/4. Each bank
thus holds 16 rows of 16 words.

With the centre at row y, the input brings row y + 7. The taps lie between
the exit y - 8 and the entry y + 7, which is the 16-row ring, and the
incoming row overwrites row y - 9, which no window needs any more. An entry
tap on the incoming row is taken from the input and never read.

The stage works on column pairs. All accesses for pair w, the write of the
incoming pair and up to four tap reads (an entry and an exit for each of the
two columns), touch word column w and so bank w mod 4. Pair w owns its bank
from the arrival of its first pixel until the first pixel of pair w + 4,
which is eight cycles at one pixel per cycle. The pairs that can be active
at the same moment are w, w+1, w+2 and w+3, and they use the four banks in
turn, so no two of them ever compete for a bank, whatever the radii. The
numbering continues across rows (row 1 pair 0 follows row 0 pair 63, and
64 is a multiple of 4), so the argument holds with no idle cycles between
rows, as in the flush. A pair needs at most five accesses in its eight
cycles. Each extra tap stalls the input for a cycle, which delays pair w + 4
by the same cycle, so the window grows exactly as fast as the accesses do.

The column sums sit in one 1R1W 128x64 register file, one word per column
at address c.

.. list-table:: Sum memory word
   :header-rows: 1

   * - Bits
     - Content
   * - 13:0
     - luma sum
   * - 27:14
     - chroma sum
   * - 59:28
     - radius queue, entry i in bits 31+4i:28+4i holding rv of row y - 1 + i
       (entry 0 is the previous centre row, entries 1 to 7 the centre row
       and the six rows after it)
   * - 63:60
     - zero

A column is read when its pixel arrives and written back a few cycles later
with the queue shifted by one and the incoming row's rv in entry 7. The same
column comes round again 128 pixels later, so the memory never reads and
writes one address in the same cycle. At the first centre row of a stripe
the previous window is empty, so the exit operand is zero.

Rows 0 to 6 of a stripe release no output. After the last row, each stage
flushes seven rows of 128 columns with no input to produce output rows H - 7
to H - 1, and then accepts the next stripe. The first vertical stage
therefore holds its input for 7 x 128 = 896 cycles per stripe, 0.24% of the
367,200 input cycles of a 2160-row stripe. The later stages flush while the
stage in front of them fills its own first seven rows, so the loss does not
add up. The throughput figure is measured within a stripe. Overlapping the
flush with the next stripe's first rows is allowed where it proves cheap.
Frames are at least 16 rows high. Below 8 rows the flush would produce rows
that do not exist.

FIFOs and credit loops
----------------------

A sender spends a credit for every entry it will write into the next FIFO,
and the credit comes back only after that entry has left the FIFO. With a
loop of n registers, a credit is reusable n cycles after it was spent, so n
credits just sustain one pixel per cycle. We require every FIFO to be at
least as deep as its loop plus two. A horizontal stage spends a credit only
for an input that releases an output, and the third one only for outputs
that the crop keeps.

The table counts each loop register by register, from the edge on which the
credit is spent to the edge on which the counter takes it back. Partitions
0 and 3 have a link stage in both directions of both links.

.. list-table:: Credit loops
   :header-rows: 1

   * - Loop
     - Output flop or stage
     - Link stage
     - Link input flop
     - FIFO write
     - Read
     - Credit flop
     - Link stage
     - Credit input flop
     - Counter
     - Loop
     - Needed
     - Depth
   * - Input link, partitions 1 and 2
     - 1
     - 0
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1
     - 6
     - 8
     - 12
   * - Input link, partitions 0 and 3
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 1
     - 8
     - 10
     - 12
   * - Horizontal stage to next FIFO
     - 5
     - 0
     - 0
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1
     - 9
     - 11
     - 12
   * - Vertical stage to next FIFO
     - 9
     - 0
     - 0
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1
     - 13
     - 15
     - 16
   * - Output link, partitions 1 and 2
     - 1
     - 0
     - 1
     - 1
     - 1
     - 1
     - 0
     - 1
     - 1
     - 7
     - 9
     - 16
   * - Output link, partitions 0 and 3
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 9
     - 11
     - 16

On the input link the output flop is in ``vbe_dist``, the link input flop,
FIFO and credit flop are the partition's pin flop, ``vbe_part_in`` and the
``pix_in_credit`` pin flop, and the counter is the distributor's. On the
output link the output flop is the partition's pin flop, the link input
flop, FIFO, read and credit flop are in ``vbe_gather``, the credit input
flop is the partition's ``pix_out_credit`` pin flop, and the counter is the
partition's.

.. list-table:: Stage registers in the loops
   :header-rows: 1

   * - Stage
     - Registers
     - Count
   * - Horizontal
     - input accepted into the delay line, tap selects, sum, normalizer
       product, normalizer result
     - 5
   * - Vertical
     - input accepted (sum memory read issued), sum word captured, wait for
       the bank slot, first tap read, second tap read, tap captured, sum,
       normalizer product, normalizer result
     - 9

The vertical count follows the second column of a pair, whose reads come
after the first column's. Both columns are given the same latency, so
results leave in order.


Top
===

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``vbe_ahb_regs``
     - hclk
     - AHB-Lite slave and register file
   * - ``vbe_cfg_sync``
     - both
     - Handshake transfer of the configuration to core_clk and of status to
       hclk
   * - ``vbe_reset_sync`` x2
     - each
     - Reset synchronizer of each domain
   * - ``vbe_axis_rx``
     - core_clk
     - Accepts input beats, samples the stripe configuration at a stripe's
       first beat, writes the queue of partition TDEST or discards the beat
   * - ``vbe_dist`` x4
     - core_clk
     - Reads staged words, applies the clamp, sends one pixel per cycle
   * - ``vbe_gather`` x4
     - core_clk
     - Receives a partition's pixels, packs eight into a beat and writes the
       output queue, keeps the stripe indices in flight
   * - ``vbe_axis_tx``
     - core_clk
     - Sends complete beats, round robin over the partitions
   * - ``vbe_link_stage`` x2
     - core_clk
     - A register on every link signal of partitions 0 and 3, placed in the
       channels

Input staging memory IN0 holds the queues of partitions 0 and 1 and IN1
those of 2 and 3, 128 words each (addresses 0 to 127 and 128 to 255). OUT0
and OUT1 are split the same way. At full rate the input memories see about
one access per cycle between them (0.5 beats written, 0.5 words read) and
the output memories about 0.75, against a capacity of two. On IN the
distributor's read takes the port ahead of the receiver's write, and on OUT
the gatherer's write goes ahead of the sender's read, so the side facing the
partitions always wins.

.. list-table:: Input queue word
   :header-rows: 1

   * - Bits
     - Content
   * - 191:0
     - beat data
   * - 192
     - tlast
   * - 199:193
     - tuser
   * - 213:200
     - frame width, in a stripe's first word
   * - 226:214
     - frame height, in a stripe's first word
   * - 255:227
     - zero

The distributor follows its own counters, 22 words (170 pixels) to a row and
H rows to a stripe, and starts a new stripe at a word with tuser[0] set.
tlast is stored but not used.

The input stream is in order, so a full queue blocks the others. The source
must therefore interleave the partitions row by row, and a source that does
not gets about a quarter of the rate, as the interface specification
describes. The partition links are narrow (28 data bits and three flags
toward a partition, 20 and three back, each with a credit return). Credits
make them correct with any number of retiming stages, which lets the end
partitions sit 300 um from the centre, and the 192-bit and 160-bit buses
stay inside the centre region.


Memories
========

.. list-table:: Macros
   :header-rows: 1

   * - Group
     - Macro
     - Size (um)
     - Count
     - Power (mW)
     - Wrapper
   * - History, per vertical stage
     - fakeram_256x64, single port
     - 16.72 x 42.0
     - 12 per partition
     - 1.5
     - ``vbe_sram_256x64``
   * - Column sums, per vertical stage
     - fakeregfile_128x64, 1R1W
     - 8.36 x 33.6
     - 3 per partition
     - 1.0
     - ``vbe_rf_128x64``
   * - Input staging IN0, IN1
     - fakeram7_256x256
     - 33.25 x 84.0
     - 2
     - 3.0
     - ``vbe_sram_256x256``
   * - Output staging OUT0, OUT1
     - fakeram7_256x256
     - 33.25 x 84.0
     - 2
     - 3.0
     - ``vbe_sram_256x256``

That is 60 macros in the partitions and 4 in the top. Every macro has its
pins on its left edge on M4. Read data is registered in the macro and is
valid only in the cycle after a read, so it is captured there. All of them
have a typical view only, so they carry a 10% derate and any figure that
rests on them is an estimate. The register file in the kit ships with a
simulation model whose ports are wrong, so we use our own. Each macro sits
behind its wrapper, and its instance inside the wrapper is ``u_macro``.


Clocks, resets and test
=======================

``core_clk`` runs at 1.188 GHz (841.7 ps), twice the UHD pixel clock, and
``hclk`` at 400 MHz, asynchronous to it. The modes are ``func`` and
``shift``. In ``shift`` both clocks run at 100 MHz, and ``scan_en`` and
``test_mode`` are 1. Each domain has a reset synchronizer with asynchronous
assertion and synchronous release, bypassed by ``test_mode``. Every other
flop is a scan flop with a synchronous reset, because the ASAP7 scan flops
have no asynchronous reset. A partition gets its reset from the top through
a two-flop pipeline, plus the link stage for partitions 0 and 3. Clock gates
use the ICG cell behind ``vbe_clock_gate``, with its test enable on
``scan_en``, for the delay lines and the FIFO storage arrays.

A ready or valid output driven by a synchronous-reset flop would still read
1 at the first edge after the reset asserts, so ``s_axis_tready`` and
``m_axis_tvalid`` are also gated by the asynchronously asserted reset of
their domain. What a reset of each domain alone does, and the minimum
length of each reset, are given in the interface specification.


Floorplan
=========

The die is a 6:1 strip, about 845 by 141 um at the first estimate, between
the frame-store interface on the north and the compositor on the south. From
west to east it holds a west channel with the AHB-Lite slave and the hclk
logic, partitions 0 and 1, the centre region, and partitions 2 and 3.
Partitions 2 and 3 are mirrored about the vertical axis, so every
partition's pins face the centre. Channels between the regions and along the
north and south edges are at most 12 um wide.

.. list-table:: Strip, west to east (um)
   :header-rows: 1

   * - Region
     - Width
   * - West channel
     - 12
   * - Partitions, 4 x 150
     - 600
   * - Channels between the regions, 4 x 10
     - 40
   * - Centre region
     - 188
   * - East margin
     - 5

The height is the partition's 121 um plus a 10 um channel on the north and
on the south. The centre region holds IN0 and OUT0 in its west half for
partitions 0 and 1, and IN1 and OUT1 in its east half. The four macros stand
side by side (133 um), with their pin edges toward a 55 um middle column
where the receiver, the sender, the distributors and the gatherers sit. The
input receiver is under the stream input pins at the middle of the north
edge, and the output sender over the output pins at the middle of the south
edge. AHB-Lite pins are on the west edge, and core_clk enters at the middle
of the north edge.

Partitions route M1 to M6 and the top M1 to M7, with M8 and M9 for power.
M7 is vertical in ASAP7, so nothing crosses a partition from east to west,
and the links run in the north channel (input links) and the south channel
(output links) on M2, M4 and M6, with their link stages placed there.

Partition outline
-----------------

A partition's SRAMs stand in rows along its north and south edges, each
unrotated or mirrored so that its pin edge faces a short channel into a
central band. The horizontal stages run along the band from the pin edge,
and the vertical stages follow around the memory rows and come back to the
pin edge.

The utilization target of 52% is measured over the placeable area, which is
the core less the macros and their halos. It is stated to the whole percent,
so a final partition from 51.5% up to, but not including, 52.5% meets it.
The macros alone cover more than half of the core, so the utilization that
the tools report, which counts them, is not this figure. The outline is sized from the scan-inserted
netlist plus an allowance for hold buffers and the clock tree, because scan
swaps every flop for a larger cell and every SRAM input needs about 50 ps
of hold delay at the fast corner.

.. list-table:: Partition area at the first estimate
   :header-rows: 1

   * - Item
     - um2
   * - Synthesized cells, 22,000 at about 0.14 um2
     - 3,100
   * - Scan flops, about 4,500 at 0.073 um2 more (SDFHx1 against DFFHQNx1)
     - 328
   * - Hold buffers, five HB1xp67 (0.058 um2) on each of 1,128 macro inputs
       (74 per 256x64, 80 per 128x64 with the write mask tied)
     - 329
   * - Clock tree, 2%
     - 75
   * - Cells in all
     - 3,832
   * - Placeable area at 52%
     - 7,370
   * - Macros (12 x 702.2 + 3 x 280.9)
     - 9,270
   * - Halos of 1 um on the three sides of each macro that face the core
     - 1,465
   * - Core
     - 18,105

At 150 um wide this gives 120.7 um, so the outline is 150 x 121 um, and the
placeable area is then 7,415 um2, 51.7% used. The floorplan check measures
the real figure on every placed run.


Power and clock distribution
============================

Power grid
----------

Supply enters from VDD and VSS bumps in a 50 um checkerboard over the strip,
21 by 4 sites with 42 bumps to a net and 16 um pads. The top's IR analysis
is fed at points every 4 um along each M9 strap of the bump's net under its
pad. A partition has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6, and M5 straps reach the SRAMs' M4 supply pins.

The grid is sized from the current. At 0.7 V a partition draws 114 mA at
80 mW (its SRAMs at the figures given below) and 136 mA at the 95.4 mW of
its own run P6, over 29,500 um2. That is about 3 W/mm2, so a bump over a
partition feeds about 20 mA, against 12.5 mA on average for the 520 mA of
the whole block. The top's share of the drop, 1.8% or 12.6 mV, then allows
about 0.6 ohm from a bump to a partition's pins. M8 and M9 have 0.34 and
0.36 ohm/sq and the strap widths below, and the effective sheet resistance
of a net is that figure over the share of the layer it covers.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of one net (um)
     - Where
   * - M9 (vertical), M8 (horizontal)
     - 2.0
     - 6.25
     - whole die, 32% of each layer per net (1.1 ohm/sq)
   * - M7
     - 0.544
     - 1.28
     - over the partitions (macro grid)
   * - M7
     - 0.544
     - 10.8
     - channels and centre
   * - M6, M5
     - 0.288, 0.12
     - 5.4
     - outside the partitions
   * - M2, M1
     - 0.018
     - 0.54
     - rails

M8 and M9 carry the current across the strip, and nothing else uses them.
The deck caps their width at 2 um and wants 1 um between long edges, so the
most metal a net can have is a 2 um strap every 6.25 um, eight pairs to a
bump pitch, and every pad covers two or three straps of its own net. Run
T3's straps of 1.6 um every 12.5 um covered 12.8% (2.8 ohm/sq). M7 can be no
wider than 0.544 um. Over a partition nothing else uses it, so the
partition's macro grid puts straps 0.096 um apart there, and every M8 strap
meets every partition pin through a V7 and a V6 array. The solver ties a
partition's pins to one node, and with straps 2.16 to 5.4 um apart the
estimated drop at the partitions swung from 1.0% to 2.3% with where the
straps fell along the pins. In the channels and the centre the
top's signals may use M7, so the straps stay 10.8 um apart there, offset so
that every channel between partitions and each end of the strip holds one
of each net. The V6 arrays use a cut pitch of 0.078 um and the V8 arrays
0.114 um, since pdngen's default arrays break the deck's cut spacing.

The SRAMs' macro grid has no halo, so the rows beside them, which stop
1.08 um short, keep their vias to M5. In run T3 a 2 um halo left row stubs
beside the staggered SRAMs up to 40 um of rail from the nearest via. Before
the grid is built, every row is checked against the M5 straps: a row whose
rails run more than 10.8 um (two M5 pitches) to a strap of either net stops
the flow, and a row that no strap crosses is cut with its end caps and taps.

We estimated the drop before routing with OpenROAD's analyze_power_grid, on
the placed database of a development run on the P6 views
(build/top_pdn_dev), with each grid rebuilt in place and the bump points
above as sources. Each partition counts as a macro at a fixed power, each
staging SRAM at 3.0 mW, and 35 mW of the top's cells is spread over them by
cell area. Global routing of that placement on the new grid ended without
overflow, with 0.05% of M7 used and 371,298 um of wire (370,853 um on T3's
grid).

.. list-table:: Estimated static drop, worst partition and worst top cell
   :header-rows: 1

   * - Grid
     - Partition power
     - Partition VDD / VSS
     - Top cells VDD / VSS
   * - T3
     - 95.4 mW
     - 6.06% / 5.75%
     - 11.55% / 10.72%
   * - New
     - 95.4 mW
     - 0.94% / 1.11%
     - 0.87% / 0.74%
   * - New
     - 80 mW
     - 0.79% / 0.93%
     - 0.79% / 0.64%

The target is 3% static drop per rail at 1.25 times virus power. Drop scales
with current, so that is 2.4% at virus power, shared as 0.6% inside a
partition and 1.8% from the bumps to the partition pins and the top's
cells. The virus runs all four partitions at full rate on random pixels,
with the radius sawtoothing by one every pixel so that the correction
operand is used every cycle, and the testbench's workload run gives that
activity. Sign-off takes the activity over the window in which the run
measures the full rate (1,123 to 7,973 ns of 11,863 ns), not over the
start and drain. On the partition's final netlist in run P8 that window
gives 0.23 transitions per cycle on the average signal net (median 0.20)
and 59.5 mW per partition.

In IR analysis each 256x64 counts as 1.5 mW, each 128x64 as 1.0 mW and
each 256x256 as 3.0 mW (21 mW of macros per partition, 12 mW in the top).
The power check adds its macro figure to the SRAM's own Liberty power, so
``make sram-views`` writes a copy of each SRAM's Liberty without its power
tables into the build folder, the sign-off configurations name those
copies, and each macro comes to exactly these figures.

Sign-off measures the drop of each level alone, and ``make ir-flat`` adds
the two. In the top's map each partition draws the power of its own run as
a macro, and the solver ties all of the partition's M6 supply pins to one
terminal node, whose drop we take as the top share at every pin of that
instance. The partition's own map, fed at ideal pins, is placed into each
instance by its origin and orientation (u_part2 and u_part3 are mirrored)
and added pin by pin. Because drop is linear in current, the sum is scaled
by 1.25 and held to 3% of the 0.7 V supply of the typical corner, at which
sign-off's power check runs. The top's own cells are held to the same
limit. On the maps of runs P6 and T3 every rail misses it. The worst
partition pin is at 8.37% on VDD in u_part2 (7.91% of it in the top) and
at 7.92% on VSS in u_part0, and the top's own cells reach 7.06% and 7.50%.
These figures rest on those two runs, and T3 was built against the P5
partition views.

Clock distribution
------------------

``core_clk`` enters at the middle of the north edge, and a root buffer under
the pin drives a BUFx16f trunk along the north channel. The trunk is an
H-tree. It has one node midway between the clock pins of partitions 0 and
1 and one between those of partitions 2 and 3, and from each node a leg
runs to each pin's channel and down it to the pin. Every root-to-pin path
is 385 to 387 um long with a repeater about every 100 um. The leg down
each channel takes one repeater more than that pitch asks, because a last
segment of 83 um left 86 ps of slew at the partition pin at the typical
corner. That makes five repeaters on every path, at the same distances,
so the partitions are balanced by construction. Trunk and spine nets are
routed at twice the spacing (at twice the width as well, run T4's
detailed route did not converge).

Every register must be clocked when a partition's registers are, that is,
at a partition pin's arrival plus the partition's insertion delay. The
partition's timing view gives the insertion as its minimum and maximum
clock tree path, and we took their midpoint at first (table below). Since
the partition clocks its SRAMs ahead of its registers, that midpoint lies
before the registers, so the partition flow now writes the mean register
insertion beside each view, taken as flat timing takes each register:
midway between the early and the late arrival, clock gates and SRAMs left
out. Run T6 balanced to the late arrival alone, which carries the 5% late
derate, and its flat estimate put the partitions' registers 13.7 ps (SS)
and 12.9 ps (FF) before the top's, with 106 ps of flat skew; the midway
mean of P8 is 278.66 ps at SS and 171.70 ps at FF (297.34 and 182.70 ps
late).

.. list-table:: Target arrival (ps, clock development run on the P6 views)
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Partition pin, through the trunk
     - 214.8
     - 138.7
   * - Partition insertion (minimum, maximum clock tree path)
     - 276.3 (225.2, 327.4)
     - 177.9 (139.0, 216.8)
   * - Target for every register
     - 491.1
     - 316.6

The top's own sinks therefore sit deeper than the partition pins. They
hang on spines, chains of up to 18 BUFx12 about 10 um apart that start at
the trunk buffer nearest to them. The sinks are grouped by module instance
(the second level under a generate loop, such as ``gen_lane[2].u_dist``),
clock gates apart from registers and by the number of registers behind
them (up to 12, up to 60, more). A group wider than 120 um, or one whose
outline reaches over a macro, is cut at its widest gap, because the tree
builder would push a branch point that lands on a macro to its edge. Each
cluster gets a tap buffer at its centroid, and the tree builder builds
only below the taps and behind the clock gates. Each tap is then moved to
the spine stage that brings the middle of its registers' arrivals
(halfway between the earliest and the latest) nearest the target at both
corners. We use the middle rather than the mean because the widest
``u_rx`` cluster spreads 32 ps, and on its mean its first stream input
register came 51 ps before the mean of all registers. A stage is about
20 ps at SS where its taps are near, but a stage whose taps hang on long
wires is slower, and neighbouring stages lay 50 to 70 ps apart in runs T5
and T6. The loop measures every tap again after each round of moves, a
tap goes back only to a stage that measured better than its current one
(T5's SRAM tap alternated between two stages), and a tap still early by
more than 12 ps at SS, and early at FF, gets a pad buffer of the spine's
kind ahead of it, up to four in all (T6: 13 pads, T7: 12). The spines use SLVT buffers
because their delay grows from FF to SS about as much as the partition's
own tree does. With LVT spines the top's registers came about 10 ps late
at SS and 25 ps early at FF.

The tree builder still pushes some branch points of the gated
``u_gather`` trees to the edges of the staging SRAMs, which left leaf
buffers 40 um from their registers and clock gates driving the first
buffer of their subtree over 30 um. After the tree, every clock net below
the taps with a load over 45 ps of slew at SS (placement estimate) gets one
more BUFx12 for all of its loads, beside the driver when that is a clock
gate and at the loads' centroid otherwise (120 nets on the clock
development run). At 60 ps, the first choice, 42 register clock pins were
still over the limit at the typical corner after global route.

The skew limit of 100 ps holds across the whole hierarchy, measured flat.
Inside a partition the registers spread over 60 ps at SS and 39 ps at FF,
and the four partitions agree within 5 ps. That leaves the top about
40 ps at SS for the stage step, the spread inside a cluster (up to about
45 ps behind the clock gates with the widest trees) and the difference
between the corners.

The staging SRAMs hold their inputs for 50 ps at every corner. Each SRAM
clock pin has a tap of its own beside the pin, on the spine of its
nearest trunk node, and that tap aims 90 ps (SS) and 60 ps (FF) ahead of
the register target. With 8 ps of hold uncertainty and about 20 ps from a
register's clock to the SRAM pin at FF, the SRAM must be clocked 40 ps
ahead to meet hold without repair. Run T3 still missed that hold by
18.8 ps at FF after repair, in the step from estimated to extracted wires,
so the lead carries 20 ps more. Paths into the SRAMs lose the lead in
setup, and paths out of them gain it. The shared step that hangs a macro
on the level above its nearest leaf is not used at the top.

The core reset synchronizer (``u_core_reset``) is timed from
``core_rst_n`` in the shift mode, whose input delay counts from the mean
clock arrival. Clocked 29 ps after that mean, it missed its removal check
by 13.8 ps (SS) and 16.4 ps (FF). Its tap aims 35 ps (SS) and 25 ps (FF)
ahead of the register target, no further, because its two registers count
in the skew limit. Its spine's stages lie 48 ps apart there (the later one
drives several taps), so it takes the later stage, 7 ps (SS) and 17 ps (FF)
ahead of the target, and the removal check then passes in the flat
estimate (below).

``hclk`` has a repeater chain of its own from its pin on the west edge
into the north channel and along it (434 um, four repeaters), and then a
spine of its own down to its registers, which sit between x = 311 and
445 um. Its sinks are grouped and cut as the ``core_clk`` sinks are, into
seven taps. With no partition to follow, the taps aim at the latest
cluster (the 512 registers behind the ``h_load_clk`` gate) as it arrives
from the spine's first stage. Without the spine, the ungated ``u_regs``
registers came 143 ps ahead of the mean at SS, over the 125 ps that 5% of
the period allows.

.. list-table:: Clock results (clock development run on the P6 views, tree database, estimated wires)
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Flat core_clk skew
     - 100 ps
     - 88.0 ps
     - 51.3 ps
   * - Stream port registers from the mean
     - 42.1 ps
     - 25.4 ps
     - 18.7 ps
   * - AHB port registers from the hclk mean
     - 125 ps
     - 17.4 ps
     - 14.2 ps
   * - Staging SRAM clocks ahead of the register target
     -
     - 90.8 to 101.5 ps
     - 65.1 to 77.6 ps
   * - Worst register, gate or macro clock pin slew at typical
     - 60 ps
     - 54.2 ps (u_part1/core_clk), none over
     -
   * - Hold buffers after repair
     -
     - 4,264
     -

Every register, clock gate and macro clock pin now meets the slew limit.
Fourteen tap inputs on the spines still see up to 71 ps at the typical
corner, where a spine stage reaches taps up to 80 um away. Of the 4,264
hold buffers (the new ``hold`` instances in the database, more than the
tool's RSZ-0032 message gives), 3,772 sit on scan links (the scan input
of the next flop in a chain), none on SRAM inputs, none on link-stage
flops, and 492 elsewhere. Before the SRAM taps, the SRAM inputs took much
of the hold repair, and the first pass had 7,952 hold buffers with the
delay cells still excluded.

In the flat estimate on the tree database, setup misses by 1.3 ps at SS
on one counter path in ``u_counters`` and hold by 0.6 ps at FF on one scan
link, before the repair after global route. The shift mode's hold is
+23.2 ps (SS) and +5.1 ps (FF), and the reset synchronizer's removal check
is no longer among its worst paths.

Global route on this tree database overflowed no layer (407,833 um of
wire). Repair after global route added 574 repeaters for slew, then found
267 setup misses, worst -50.3 ps on the SRAM write input ``u_out0``
``wd_in[144]``, and 481 hold misses, worst -6.1 ps. It ended at +0.6 ps
setup and +5.0 ps hold (its margin) with 12 new setup buffers and 474
hold buffers. On the global route's parasitics no register, gate or
macro clock pin is over 60 ps at the typical corner (worst 59.8 ps at
``u_part1/core_clk``), and 27 tap and buffer inputs are (worst 81.4 ps).
On an earlier tree database, whose long leaves were buffered only from
60 ps, 42 register clock pins were over, which led to the 45 ps
threshold. The SRAM write inputs are the paths that the SRAM
lead costs in setup, and they must be watched after detailed routing.

The first full run of this distribution (T4, against the P8 partition
views) balanced to the partitions' mean register insertion, which the
views now carry, needed 24 spine stages, and reached global route clean
with 6,141 hold buffers and 93.1 ps (SS) and 54.2 ps (FF) of flat skew on
the estimate. Its detailed route did not converge: nearly all of the
router's markers were ``Rect Only`` on M4 and M5, on the trunk and spine
nets, whose rule doubled the wire width as well as the spacing. The rule
now doubles the spacing alone. With it the register target came 39 ps
later (run T5), and the tree stage's balance check stopped on one SRAM tap
that alternated between two spine stages. With the balance loop settled by
measurement and pad buffers, and the partition insertion taken midway
(run T6 found the late figure off), run T7 routed clean in seven passes
and gave 93.5 ps (SS) and 67.6 ps (FF) of flat skew on the extracted
layout, against 100 ps. After routing every arrival came 30 to 45 ps
earlier than the tree stage's estimate, and the staging SRAMs u_out0 and
u_out1 came 127 ps ahead of the mean register arrival at SS instead of
90 ps, which costs their write inputs 31.6 ps of setup. The plan was to
set the SRAM lead on the routed top by moving the SRAM taps to a later
spine stage in an ECO. Read on T7's extraction, the worst of those paths
spends its time in the write pointer's select tree (a BUFx2 with 83.5 ps
of slew, two more buffer levels and an AND3x1 of 89.8 ps before the
SRAM's input), while the same inputs keep 30.8 ps of hold at the fast
corner and 57.7 ps at typical against the SRAM's 50 ps. A later SRAM
clock would spend that hold room, so the ECO stage of the top (runs T8
to T14, ``make top-eco``, ``make top-eco2`` and ``make top-eco3``) repaired
the data paths instead, with threshold-voltage swaps, a few resized cells
and pin swaps, and left the SRAM lead as routed (T7: -31.6 ps on 71
inputs; T10: -2.7 ps on 2; T14: +10.6 ps at the worst endpoint of the
top). It also buffered the one gated leaf with slow clock
pins and gave the scan link its hold buffer.

Partition clock tree
--------------------

The partition's tree is built by the tree builder from BUFx12 on M5, with
the SRAM clock pins taken off the net first. Each SRAM then gets a BUFx12
of its own beside its clock pin, fed from the branch two levels above the
nearest leaf at the tree's full depth. One level is about 35 ps at the slow
corner and 20 ps at the fast one. At the leaf's own depth, as in run P6, a
macro was clocked about 50 ps after the registers around it, and its 50 ps
hold cost about five buffers on every driven input. The lead is measured
after the tree against the mean register arrival (run P8, placement
estimate at the slow corner):

.. list-table:: SRAM clock lead over the mean register arrival
   :header-rows: 1

   * - Macros
     - Lead (ps)
   * - 256x64 banks of vertical stage 0
     - 6 to 47
   * - 256x64 banks of vertical stage 1
     - 4 to 55
   * - 256x64 banks of vertical stage 2
     - 26 to 45
   * - 128x64 column sums, stages 0 and 1
     - -3 to -1
   * - 128x64 column sums, stage 2
     - 41

The flop-to-SRAM paths have the setup room for this lead, and the
SRAM-to-flop paths gain it. Hold repair then runs with both corners loaded
and a 10 ps margin, on the HB delay cells, which give about three times a
buffer's delay for their area. The builder also hangs a few registers on
shallow leaves near the root, and a macro taken two levels above one of
those came 220 ps early in a first try, so only full-depth leaves count.

Port registers must arrive within 5% of the period (42 ps) of the mean
over every register. After the tree, each port register further than
25 ps from the mean moves to a nearby full-depth leaf that arrives closer
to the mean, or gets a clock buffer of its own when it is early and no
such leaf is within 40 um.

Run P8 built this tree. No SRAM input needed a hold cell, hold repair
took 3,864 HB4xp67 against 7,017 buffers in P6, and port skew came to
25.8 ps. The buffers beside the SRAM clock pins cost IR drop, though: on
the north edge the rails beside a macro reach few straps, and the worst
drop, 0.851% against 0.6%, is at one of these buffers. The next run places
them back inside the core band.


Timing budgets
==============

All figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Hold is
also checked at the fast corner, with 8 ps of hold uncertainty.

.. list-table:: Core cycle
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 841.7
   * - Setup uncertainty
     - 25
   * - Left for a register-to-register path
     - 816.7
   * - The same after 5% OCV
     - about 778
   * - SRAM clock to data, typical
     - 218
   * - SRAM clock to data with the 10% derate
     - 240

SRAM outputs go straight into flops, so the derated typical view is never in
series with logic.

Stream inputs arrive 340 ps after the edge and outputs must be at the pins
380 ps before it, both against the mean clock arrival at our registers. That
leaves 476.7 ps from an input pin to its first register and 436.7 ps from
the last register to an output pin, before OCV, so the receiver and the
sender sit right at their pins. AHB-Lite inputs and outputs have 1.1 ns of
the 2.5 ns hclk cycle, which leaves 1,325 ps after the 75 ps fabric
uncertainty.

Every partition port is a flop, so each link leg has nearly a full cycle for
about 150 um of wire, and the end partitions' links are cut in two by their
link stage. Flat timing across the hierarchy must still close. The flat
analysis sees the top's real clock arrival at the link registers instead of
the partition's ideal pin latency, so we fix hold in the partition with 6 ps
of margin over the 8 ps uncertainty. SLVT cells are at most 32% of the
cells at each level.

The partition's own port budgets split each link leg about in half. Outside
the partition a leg holds the top's launching flop (about 60 ps clock to Q
at the slow corner), about 150 um of buffered M4 or M6 wire (about 200 ps)
and the top's share of skew and setup, which we round up to 400 ps. Every
partition input and output therefore gets an input or output delay of
400 ps against the mean clock arrival, which leaves about 415 ps after
uncertainty for the port buffer and the wire to the pin flop inside. Hold
counts nothing from outside, so the minimum delays are 0. The same figures
stand in the partition's sign-off configuration. The placed partition views
give 97 ps of setup at ``pix_in_data`` and about 135 ps from the clock to
``pix_out_data`` at the slow corner (run T2), well inside these budgets.

Closure on the routed databases
-------------------------------

Each level closes its last misses in an ECO stage on its final database,
timed on its own extraction at the slow, typical and fast corners with
the flow's list of cells not to use: data slew and load with a 5% margin,
setup with a 5 ps margin at the top (0 in the partition, which has 23 ps),
hold with a 4 ps margin at every corner, and register clock pins over
60 ps at the slow corner buffered at their loads. Delay cells serve hold
repair alone. The repairs time every net that they change without
parasitics, so the top runs a second round on the first round's own
extraction (runs T9 and T10). Each round's estimate on the nets that it
resized came out about 9 to 12 ps better than the routed result (T9: +5.0
to -7.4 ps, T10: +6.2 to -2.7 ps). A third resizer round (run T11) stopped
with RSZ-0074 on the second round's database. The top's third round
(``make top-eco3``, runs T12 to T14) therefore swaps threshold voltages
alone: every combinational RVT or LVT cell on a path with less than 10 ps
of setup slack becomes its SLVT twin, which has the same footprint and pin
shapes. No wire changes, so the round is timed on the extraction itself
and is not routed again, and hold is repaired only if the swaps take it
below 3 ps. In T14 it swapped 62 cells in two passes and read +10.6 ps,
which sign-off's own extraction gave too. The swaps are made before the
incremental global route starts, since inside it the global router takes
the wires off every net of a resized cell (run T12); the stage routes
again any net that lost its wires, and skips the router when none did.
The partition's ECO also moves the SRAM
clock buffers off the outer rows, where the static drop was the
partition's worst (run P8). Sign-off, flat timing and the hand-off read
the databases after these stages, and the top's ECO times the top on the
partition's views after the partition's own ECO.


MAX_WINDOW
==========

MAX_WINDOW is the sizing parameter, planned at 15 and acceptable from 11 to
19. It sets the reach (MAX_WINDOW - 1)/2, the apron (three times the reach)
and with it the stream's row length, the ring (2 x reach + 2 rows), the
horizontal delay line (same length), the history memories per vertical stage
(ring rows / 4, rounded up), the sum width ceil(log2(MAX_WINDOW * 1023 + 1)),
the radius queue (reach + 1 entries) and the reciprocal table.

.. list-table:: What MAX_WINDOW sets
   :header-rows: 1

   * - MAX_WINDOW
     - 11
     - 13
     - 15
     - 17
     - 19
   * - Reach, apron
     - 5, 15
     - 6, 18
     - 7, 21
     - 8, 24
     - 9, 27
   * - Input row (pixels, beats)
     - 158, 20
     - 164, 21
     - 170, 22
     - 176, 22
     - 182, 23
   * - Ring rows, history memories per stage
     - 12, 3
     - 14, 4
     - 16, 4
     - 18, 5
     - 20, 5
   * - Sum bits (largest sum)
     - 14 (11,253)
     - 14 (13,299)
     - 14 (15,345)
     - 15 (17,391)
     - 15 (19,437)
   * - Sum word bits (two sums, queue)
     - 52
     - 56
     - 60
     - 66
     - 70

The bank map above is written for four banks and 16 rows. Any other value
needs its own bank map, checked by the same argument that every pair's
accesses fall in one bank and that the pairs active together use different
banks. Above 15 the sum word no longer fits 64 bits, so such a value also
needs a second sum memory per vertical stage. The normalizer is unchanged
(the 10-bit bound holds for L < 64).

Cell counts at first synthesis
------------------------------

The full design was synthesized at MAX_WINDOW 15 with the flow's own
settings (slang, hierarchical, no ABC, LVT, RVT and SLVT). Counts include
scan-less flops and clock gates, and leave out the macros.

.. list-table:: Cell counts at first synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Plan
     - Run
   * - ``vbe_part``
     - 48,875 (10,524 flops, 6,741 um2)
     - 22,000
     - P2, commit a0444a9
   * - ``vbe_top``, own cells
     - 29,022 (9,552 flops)
     - 11,000
     - T2, commit 545b246
   * - Whole block
     - 224,522
     - 99,000
     - .

The count is about twice the plan, and MAX_WINDOW hardly moves it. Per
module, the twelve normalizers of a partition (about 1,250 cells each), the
flop FIFOs that the credit loops need, and the vertical stages' operation
pipelines make up most of it, and none of them scales with the window. At
MAX_WINDOW 11 the delay lines lose four pixels and the ring loses four rows
(three banks in place of four), which saves a few hundred cells and three
SRAMs per partition but cuts the blur reach from 7 to 5. We therefore keep
MAX_WINDOW at 15. The partition outline follows from the measured count, so
the floorplan below uses the measured figures rather than the first
estimate.

Scan
====

Scan is full, with chains kept per clock domain. A partition has two chains
(``scan_in[1:0]`` to ``scan_out[1:0]``). The top has 11 chain ports, which
carry the two chains of each partition, two core_clk chains of the top's own
and one hclk chain (the bit assignment is in the interface specification,
section Scan and test). In the RTL ``scan_out`` is tied to 0 and
``scan_in`` is unread, and the flow stitches the chains. A chain never ends
on a synchronizer's first stage, because ``scan_out`` also toggles in
functional mode and a possibly metastable flop must not drive a port. The
ASAP7 scan flop (SDFH) has only a QN output, so every flop in a chain
inverts, and a bit shifted through a chain of n flops comes out inverted
when n is odd.


RTL freeze
==========

The RTL was frozen at commit 545b246, the last change to ``rtl/`` and
``macros/``, once the first full pass to GDS (runs P5 and P6) had called
for no RTL change. Every miss of that pass had its cause in the flow, the
constraints or the sign-off settings. From here an RTL change needs a reason
from a report, a review or a failing test, and names it in its commit.

One such change followed. The top's equivalence and RTL checks in run T3
found the eight partition scan inputs stitched to the top's scan ports in
layout, which the RTL tied low, and sign-off can list inserted ports only
at the top's own boundary. The top's RTL now wires chain k of partition p
from ``scan_in[2p+k]`` to ``scan_out[2p+k]``, as the chain plan already
fixed them, and only the top's own chains 8 to 10 are stitched in layout.

Coverage (90% of lines and branches) and mutants are checked on every
landing. The die outlines for the locked limits are those of the floorplans
(vbe_part 191.268 by 154.170 um, vbe_top from the partition's abstract, see
Floorplan).

The credit depths in the RTL carry their loop counts in comments, as derived
above (9 entries between horizontal stages, 16 into the first vertical
stage). The bench's backpressure and workload runs test them from the
outside. A credit too many would overflow a FIFO and corrupt pixels, which
the bit-exact comparison catches, and a credit too few would throttle the
link, while the four partitions sustain 4.000 input pixels per cycle.


ECO 1 (release 1.1)
===================

Release 1.0 is frozen. ECO 1 adds the row length check on the input stream
and the new ID (interface specification, sections Row length check and
Registers). It is made on the top's final database of release 1.0, after its
third ECO round, and the partitions stay as they are. The RTL and bench
changes are patches that the build applies to a copy, so that the frozen
sources still rebuild release 1.0 exactly.

Logic
-----

The check needs no new port register. Release 1.0 already registers
``s_axis_tlast`` at the port with the other stream inputs (it is written
into the input memory word and never read), so the check reads the
receiver's ``in_valid``, ``in_last``, ``in_user[0]`` and ``in_dest`` flops.
``in_valid`` is the registered accept, set for one cycle for each beat, so a
beat that ``s_axis_tready`` holds at the port is counted once. The stream
ports, their registers and their clock leaves are untouched. The new state
is:

.. list-table:: ECO 1 registers
   :header-rows: 1

   * - Register
     - Flops
     - Clock
     - Beside
   * - ``u_rx.row_beat``, beat of the row for each TDEST, 0 to 21
     - 20
     - ``core_clk``
     - the receiver's port registers, north edge
   * - ``u_rx.length_error``
     - 4
     - ``core_clk``
     - the receiver's port registers
   * - ``u_cfg_sync.status_core_q[399:396]``, core snapshot
     - 4
     - core load clock of ``vbe_cfg_sync``
     - the handshake, centre
   * - ``u_cfg_sync.h_status[399:396]``, hclk snapshot
     - 4
     - hclk load clock of ``vbe_cfg_sync``
     - the register slave, centre

The clear is the counters' clear of release 1.0 formed again, since
synthesis left no net of it: the handshake's capture term (the synchronized
request against ``ack_q``, with ``core_rst_q``) ANDed with the clear bits
of the hclk data register ``u_cfg_sync.data_clear``. It is the same
crossing as the counters' clear, under the same maximum delay from
``u_cfg_sync.data_*`` to core_clk, and it acts on the same edge. The new
snapshot bits fall under the status bundle's constraints, which name
``u_cfg_sync.status_core_q*``. Six read data flops get a new next state.
For bits 15:12 a STATUS read ORs the hclk snapshot into the release's next
state, which is 0 for STATUS there, and for bits 1:0 an ID read turns 01
into 10. Both read terms come from the address-phase inputs and the slave's
``ready_q``. No cell of the release is removed or replaced.

The ECO logic is written as a small module in terms of the release's nets,
with the polarity of each (the scan flop's only output is QN). Synthesis
first mapped it to 183 cells. After the design review (rows E1 and E7 of the
design review) it maps to 184: 32 flops and 152 gates, 19 of them inverters
on flop outputs. We allow one hold buffer for every new flop and every
changed D input, 38 in all, because the new flops sit next to the flops
that feed them, and two clock buffers, since the new clock pins join
existing leaves that have room for two or three loads each. The estimate is
therefore 224 cells, and the ECO's goal allows 1.5 times that, 336 cells.

Place and route
---------------

Every release cell is locked. A new cell starts at the centre of the pins
that it connects and is legalized into the free sites nearby, which are
about half of each area (the receiver's window north of its port registers
is 55% full, the slave's 49%). The receiver's new flops and gates land next
to its port registers, and the snapshot and read logic beside the handshake
and the slave in the centre. Each new flop's clock pin joins the nearest
leaf of its own clock that clocks no port register, so the ports' skew is
unchanged, and each group of new flops is spliced into the top's chain of
its clock in front of the nearest chain flop. Chain lengths are in the
interface specification, section Scan and test. Hold is repaired on the new
nets alone, with every release net held, and no release cell changes its
master. Fillers that a new cell does not cover are put back under their own
names, and only the nets with a new or changed pin lose their wires, so
global and detailed routing redo just those.

The runs changed four parts of this plan (record of runs T15 to T21):

- The AHB inputs reach the slave's area only for some address bits; every
  one of them is buffered at the west edge, where the release makes its
  own first decode. The ID and STATUS address decode (12 cells) is
  therefore kept apart in synthesis and placed there, beside the release's
  decode, and its two selects run to the slave in the centre through
  repeaters. Placed in the centre, the decode hung 357 um branches on the
  AHB input buffers and missed setup by 599 ps (run T20).
- The repairs time the new nets, and the release nets that gain a pin,
  with placement estimates, and every other net with the release's
  extraction; no repair buffers a release net. With the extraction alone
  the new nets had no wires and the repairs saw nothing to do (run T20).
- The receiver's 24 core_clk flops get a leaf buffer of their own, a copy
  of the nearest release leaf buffer on the same parent net. Joined to the
  release leaves beside them, five new pins took one leaf's far sinks to
  72 ps of slew against the 60 ps limit (run T20). The snapshot flops join
  their gated clocks' leaves as planned.
- Chain 8 has no flop within 15 um of the new core_clk flops, so the two
  parts that it takes join it through a buffer at its chain flop, about
  90 um away, and the chain flop's own scan input net keeps its length.
  Chains 8 and 9 take 14 flops each and stay within one flop of each
  other; run T18 put all 28 into chain 9.

With these, the ECO adds 223 cells against the estimate of 224 (run T22):
the 184 of the logic, 10 input buffers, 18 repeaters on the two selects,
the leaf buffer, 4 buffers at the far scan splices and 6 hold buffers.


Release 1.2
===========

Release 1.2 is release 1.1 with five repairs of the top's RTL, made where
the design broke the interface specification in ways that release 1.1's
bench could not see: its AHB-Lite bus had a single slave, its stripes
after a core reset were offered only once the configuration had settled,
and its resets never fell inside a handshake transfer. The partitions are
not touched. The repairs are patches applied after ECO 1's to a copy of the
sources (``make r12-sources``), so release 1.1's files stay as they are.
Release 1.2 has no layout of its own: its top's RTL is laid out in release
2.0 (section Release 2.0).

.. list-table:: Release 1.2 repairs
   :header-rows: 1

   * - Where
     - Release 1.1
     - Release 1.2
   * - ``vbe_ahb_regs``
     - The address and response flops were held in reset by the
       synchronized reset for two edges after ``hresetn`` rose, so an
       address phase on those edges was lost and completed with OKAY.
     - Those flops have no reset and take the transfer. The master's IDLE
       in reset returns them to idle. A transfer taken while the
       synchronizer still holds the registers is marked early and its
       write lands.
   * - ``vbe_cfg_sync``, core side
     - The core's acknowledge was reset, so a transfer launched during a
       core reset, with the registers as they stood then, made the core's
       first copy after the release.
     - The core drops the first transfer that it takes after its release
       and marks its copy valid with the next, which was launched after
       the release.
   * - ``vbe_cfg_sync``, snapshot
     - A core reset cleared the snapshot, which the hclk side then took.
     - The snapshot changes only at a capture. The hclk side shows none
       until its second transfer after its own release.
   * - ``vbe_cfg_sync``, data
     - ``hresetn`` reloaded the data register and a core reset the
       snapshot while the other side could be sampling them, and the
       asynchronously asserted reset drove a clock gate's enable.
     - Neither reset moves a toggle or a data register. The hclk side is
       stopped by a two-flop copy of its reset, so the gate's enable
       changes only on clock edges. Two assertions in the module check
       that the data hold still while the other side may sample them.
   * - ``vbe_axis_tx``
     - A partition passed over because its memory had a gather write lost
       its turn, and the partitions read in its place could be read again
       before it.
     - The sender serves one fixed rotation. While a gather write holds
       the next partition's memory it waits, so each other partition is
       read at most once between two reads of a waiting one.

The handshake's toggles now have no reset, because any pair of values is a
state of the handshake. In four-state simulation they stay unknown, so the
four-state reset check sees ``s_axis_tready`` held low there and does not
exercise the handshake. The bench and the gate-level runs from random
states do.

Layout of release 1.2's RTL
---------------------------

Release 1.2's RTL was first laid out by release 1.0's top flow on release
1.1's partition, with ECO rounds that moved late register leaves of the top
up their branch toward the partitions' mean arrival. That layout never met
the core clock skew of 100 ps (106.0 ps at SS on its final database in run
R6, 103.7 ps after the first ECO round of run R9) or setup on the
distributor path (-93.2 ps in R9), and it is not part of the build. Release
2.0's top is the layout of release 1.2's RTL (section Release 2.0).


Release 2.0
===========

Release 2.0 implements the whole block again, to win back the power and
area that release 1.0's implementation spent on hold repair, and to carry
spare cells so that the next functional change can be made in metal alone.
Its partition is still module ``vbe_part``, built from the RTL that ``make
eco1-sources`` writes (release 1.1's, which release 1.2 does not change),
and its top is built from release 1.2's RTL with the five repairs (``make
r12-sources``, section Release 1.2); the bench is release 1.2's. Both levels
are built under ``build/r2/`` with flow settings of their own
(``flow/vbe_part_r2``, ``flow/vbe_top_r2``) that include release 1.1's and
change only what this section names.

Diagnosis
---------

In release 1.1 most hold cells sit on scan links, between one flop's QN and
the next flop's SI. We read the links on the tree databases of run R2 (the
same databases as P8 and T7) at the fast corner, with placement parasitics
and the delay cells and buffers of every link taken off, as hold repair saw
them (``scripts/scan_link_hold.tcl``). Each link is sorted by the level of
the clock tree at which its launch and capture clock paths part: level 0 is
one leaf net, level 1 two leaves on one parent net, level 2 and up further
toward the root. A link between a partition and the top is a level
crossing. The partition repairs hold to 10 ps beyond its constraints and the
top to 10 ps after the tree.

.. list-table:: Scan links of release 1.1 before hold repair, fast corner
   :header-rows: 1

   * - Level where the clock paths part
     - Partition links
     - Under 10 ps
     - Worst (ps)
     - Top links
     - Under 10 ps
     - Worst (ps)
   * - 0, one leaf
     - 2,905
     - 0
     - +13.8
     - 2,293
     - 0
     - +13.0
   * - 1, between leaves
     - 2,241
     - 7
     - +7.6
     - 976
     - 4
     - -0.3
   * - 2 and up, between branches
     - 5,188
     - 3,415
     - -51.9
     - 6,277
     - 3,922
     - -48.3
   * - Between levels
     - 4
     - 0
     - +47.3
     - 22
     - 0
     - +34.0

A link fails where its clock paths part high in the tree. Clock to QN of
an SDFH is 28 to 38 ps at the fast corner, against an SI hold time of 5 to
10 ps and 8 ps of hold uncertainty. On one leaf the two clock paths share
all but the last few picoseconds, the common path pessimism removal credits
back 22 to 24 ps (the partition) or 37 to 50 ps (the top's longer tree) of
the 5% derate, and the link keeps 13 to 19 ps. Where the paths part at the
root the credit is 0 to 8 ps, and what is left is the late capture clock
against the early launch clock, 40 to 69 ps apart on the unshared
branches. The second worst partition link, into ``u_in/pin_data[0]``, is launched
through a clock-gated subtree at 184.9 ps and captured from the ungated
register tree at 249.8 ps, with no credit, and misses by 51.6 ps (the worst
misses by 51.9 ps). The chains
of release 1.0 were stitched by location after global placement, before any
tree existed, and the tree builder clusters by location without regard to
the chains, so half of all links in the partition and two thirds at the top
part two or more levels up. We read 20 such paths in the partition and 45 at
the top, two or more for each level (``runs/reports/scan_links_r11.txt``).

The same script that counts 2.0's cells counts 1.1's by class
(``scripts/cell_classes.tcl``). A scan-link cell is every cell between a
flop's output and the next scan input, whatever its kind.

.. list-table:: Cells of release 1.1 by class (final databases of R2)
   :header-rows: 1

   * - Class
     - Partition
     - Top (ECO 1)
   * - Logic (flops, gates, repair buffers)
     - 45,998
     - 30,119
   * - Scan link
     - 3,840
     - 5,882
   * - Hold at SRAM inputs
     - 3
     - 0
   * - Other hold
     - 513
     - 822
   * - Clock tree
     - 2,096
     - 2,037
   * - Taps and ties
     - 3,429
     - 10,626

Chain order
-----------

The chains are stitched by location after global placement as before, and
ordered again once the tree is built (``flow/common/scan_order.tcl``, run in
each level's step after the tree, before hold repair). A walk of each
clock's tree from its port takes, at every net, the flops on that net and
the subtrees below it nearest first from where the chain stands, so the
flops of one leaf follow each other and the chain moves on to the nearest
sibling leaf before it climbs. The flops are then cut into the same number
of equal chains as before, on the same ports (two per partition, 8, 9 and
10 at the top). A link whose clock paths still part two or more levels up
and whose hold slack stays under 0 ps gets a lockup latch (DLLx1,
transparent while its clock is low), clocked from the launch flop's leaf,
so that the capture flop sees the shifted bit half a cycle after the launch
edge. Each clock's flops are walked and cut apart (core_clk into chains 8
and 9, hclk into chain 10 at the top), so no chain joins two trees.
Links that part one level up, and the few below the margin, are left
to hold repair. The scan wire grows a little: 2.55 um a link on average in
the partition against 2.06, and 3.08 against 2.71 at the top.

A chain's new end is joined where its old end parted from the old last
flop: the step walks back from ``scan_out`` through buffers only while the
net below a buffer feeds the chain's end alone, so a buffer on the old last
flop's QN that also feeds logic stays on that flop.

The chains join their ports after the flow's port buffering, so a chain
port would have a buffer only where repair put one on a long wire, and
sign-off wants a buffer at every port that switches. The same step
therefore gives each chain port a BUFx2 beside its pin: the only load of
``scan_in[i]`` and the only driver of ``scan_out[i]``, where the port does
not already have one buffer alone. The port's own net is held
(dont_touch), because the resizer's setup repair removes buffers, though
none on a held net; the buffer itself stays free to be resized, since the
resizer stops (RSZ-3006) where it would buffer a net ahead of a held cell.

Run on R2's placed databases, the order left these links (P12 for the
partition, T23 for the top).

.. list-table:: Scan links in tree order, before hold repair
   :header-rows: 1

   * - Level where the clock paths part
     - Partition
     - Under 10 ps
     - Top
     - Under 10 ps
   * - 0, one leaf
     - 9,334
     - 0
     - 8,673
     - 0
   * - 1, between leaves
     - 804
     - 2
     - 620
     - 28
   * - 2 and up, between branches
     - 196
     - 73
     - 253
     - 120
   * - Lockup latches (under 0 ps, two or more levels)
     - 4
     -
     - 13
     -

Hold repair then put 85 cells on the partition's links (74 delay cells, 10
buffers and 1 lockup latch, P12 at the tree, with lockups then set under
-10 ps) against 3,615 in release 1.1 at the same step, and 254 at the top
(T23) against 5,658. These trials ran on release 1.1's placements; release
2.0's own runs give 91 cells in the partition at global route (P16) and
348 at the top (T24). The target is
a tenth of release 1.1's final count at each level, at most 384 in the
partition and 588 at the top. The lockups stay far below the branch
crossings that the order leaves (196 and 253), and the links that cross
between levels keep their ports and need none (worst +47.3 and +34.0 ps).

Outlines
--------

With the hold cells gone, the partition at release 1.1's outline would sit
near 49%, under the 52% target. Its outline is derived again from the cell
area that release 2.0 places (``flow/vbe_part_r2/outline.tcl``). Run P15,
the first of release 2.0 at the outline of the first estimate, had 7,716.7
um2 of standard cells at global route (logic, scan, lockup, tree, hold,
tap, tie and spare cells), and release 1.1's partition grew by under 1 um2
from there to its final database. With 3 um2 allowed for the partition's
ECO, the outline is sized for 7,720 um2 at 52.0% of the placeable rows. The
first estimate (7,715 um2 without taps, and taps counted from the rows as in
release 1.1) had overcounted the taps by 48 um2 and came to 51.0% at global
route, which misses the target.

Two shapes give that area. Keeping release 1.1's height of 153.63 um and
cutting the width (runs P16 and P17) keeps the top's strip at its height,
but takes the width out of the macro rows' gaps and about 380 um2 of the
central band, and it makes the top 984.204 by 173.880 um, a strip of 5.66
to 1, further from 6:1 than release 1.1's 5.79. Keeping the width of
190.512 um and cutting the height out of the central band alone gives the
same partition area (28,394 against 28,389 um2), a smaller top (170,492
against 171,133 um2) and a strip of 5.95 to 1 (design review, row V6).
At placement the height cut legalized with the same largest move (25.6
um) and 0.8% less wire (HPWL 200,830 against 202,360 um), and its
floorplan, legality and spare checks passed. Release 2.0 takes the height
cut (``PART_R2_DIE_WIDTH`` in the partition's configuration; the width
cut stays in ``outline.tcl`` under ``PART_R2_DIE_HEIGHT``).

The macro rows keep their order, orientation and places, which follow the
data flow (the three vertical stages west to east, each with its register
file and two pairs of banks, and their pin edges facing short channels):
the south row stays on the core's lower edge, and the north row moves down
with the core's upper edge. The central band, which holds the logic between
the rows, is 4.59 um lower; its rows are the ones that carry the cells that
the scan-link hold cells no longer take. The pins stay on the east edge in
the same order, which pins.tcl spaces over the lower band as before. The
grid keeps its pitches, which pdngen repeats over the new height.

Utilization is measured as the layout targets measure it on the final
database: the standard cells (logic, tap, tie and spare cells, fill and
decap aside) over the placement rows less any hard blockage on them. At
global route P16 reads 52.08%.

.. list-table:: Partition outline
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
     - Release 2.0 without spare cells
   * - Die (um)
     - 190.512 x 153.630
     - 190.512 x 149.040
     - 190.512 x 148.770
   * - Die area (um2)
     - 29,268
     - 28,394
     - 28,342
   * - Placeable rows (um2)
     - 15,715
     - 14,851
     - 14,800
   * - Utilization of the placeable rows at 7,720 um2
     - .
     - 51.98%
     - 51.84% (7,672 um2)

The top's outline follows from the partition's abstract as before: the west
channel (12 um), four partitions with 10 um channels between partitions 0
and 1 and between 2 and 3, the centre region (203 um, with its own 12 um
bands beside the SRAM pairs) and a 10 um east channel, and the partition's height plus a
10 um channel on the north and the south. Release 2.0's top is then 1,007.100
by 169.290 um (170,492 um2) against 1,007.100 by 173.880 um (175,115 um2).
Every channel stays at most 12 um wide, the supply bumps stay a 50 um array
over the strip, and the IR sources are written from the new floorplan at
the floorplan stage, as before.

Distributor link flops
----------------------

Each distributor (``vbe_dist``) ends in its link flops, ``pix_in_data``,
``pix_in_valid`` and the three framing bits, whose cycle holds the word
FIFO's read select, the word and lane selects and the radius clamp: five
levels of logic. Partitions 0 and 3 lie far from the centre, and their
links have a retiming stage (``vbe_link_stage``) that the top places at the
partition's pin edge after global placement (``flow/vbe_top/link_stages.tcl``);
its own cycle holds only wire. Global placement does not see the stage
move, and it left some of the distributor's link flops, each with the
enable multiplexer that feeds it, out at the partition's pins, about 240
um from the select logic beside the staging SRAMs. That wire then lay
inside the logic's cycle, and the clock reached those flops from another
branch of the tree, up to 56.9 ps before the launch.

Release 2.0's top therefore brings each such flop, and every cell of the
flops' fan-in cone that feeds nothing else, to within 40 um of the centre
of its distributor's other registers, along the line between the two
(``flow/vbe_top_r2/dist_flops.tcl``, after the link stages and before the
chains are stitched; ``VBE_DIST_FLOP_REACH``). The wire to the partition
then lies in the stage's cycle. Lanes 1 and 2 have no stage, and their link
flops stay at their partitions' pins, as the link budget wants. The RTL,
the latency and every figure of the interface specification are
unchanged. Sign-off's setup check at SS is the test: before the step it
failed on this path by 41.8 ps, in a ``make signoff`` run of commit c9aafa5
from a clean checkout made outside this machine.

Clock skew
----------

The core clock skew of 100 ps is judged flat, over the partitions' registers
and the top's own, and only the top's registers can move once the
partitions are hardened. The top's tree aims its taps at the partitions'
mean register arrival, but on the routed and extracted top the spread
widens: on run T29's final database flat timing read 124.0 ps at SS (76.8 ps
at FF), where the estimate at global route had read 103.2 ps. The
partitions' registers spanned 448.2 to 534.3 ps, u_part2 and u_part3 about
25 ps ahead of u_part0 and u_part1 (global route took the non-default rule
off u_part1's trunk net), and the top's 427.7 to 551.7 ps, with gatherer and
distributor leaves at the early end and one leaf of the configuration
snapshot (``u_cfg_sync.status_core_q``) at the late end.

The top's second ECO round therefore starts with a skew repair on the
extraction that it reads (``flow/common/clock_skew.tcl``, run by
``flow/vbe_top_r2/eco_skew.tcl``; ``make top2-skew``). Its aim is the
partitions' mean register arrival at SS, their core_clk pin arrivals plus
the mean insertion beside the slow view (480.7 ps on T29). A top leaf with a
register more than 57 ps after the aim takes its driver's clock input from a
net higher up the same branch, through buffers only, and a leaf with one
more than 37 ps before it gets one buffer of the tree's kind ahead of its
driver. Registers are measured as flat timing measures them (the rising
edge alone, midway between early and late). The partitions' registers lay
at -32.5 to +53.6 ps about the aim on T29, so with the top's inside the
window flat skew stays at most 94 ps. On T29 the window takes 68 early
leaves (632 registers, at most 15.3 ps early) and one late one (20
registers, 13.9 ps late). The round's slew, setup and hold repairs follow
and see the new arrivals.

The late leaf, 20 snapshot registers spread over 156 um of the north
channel, is too wide for one buffer: after the round it reads 102.5 ps of
clock slew at TT against the limit of 60 (run R10), and its slow edge keeps
it the latest register of the block, so flat skew stays over the limit
(105.5 ps). Copies of the leaf buffer on the same input net, one for each
60 um of the leaf (run R11), made it worse: the input net then spans 140 um
unbuffered, the registers arrive up to 589.4 ps and flat hold fails, so that
step is not in the flow. The leaf needs a buffer level of its own, or its
registers placed together, and that repair is open. Own check: flat timing and skew (``make flat-timing``) on the final
database.

Spare cells
-----------

Both levels carry spare cells so that a later functional change can be
made in metal alone (``flow/common/spare_cells.tcl``, run after global
placement, once the chains are stitched). Each group holds one mix, chosen
for the gates a small fix most often needs, with one flop and a tie cell.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
   * - INVx2, BUFx2
     - 2, 1
   * - NAND2x1, NOR2x1
     - 2, 2
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
   * - AO21x1, OA21x2
     - 1 each
   * - XOR2x2, XNOR2x2
     - 1 each
   * - DFFHQNx1 (no scan)
     - 1
   * - TIELOx1
     - 1
   * - In all
     - 17 cells, 1.910 um2

The groups start on a square lattice, and each lattice point moves to the
nearest free two-row site clear of macros, halos and blockages, so a point
that falls on a macro lands in its channel. A point is dropped when no
register lies within reach, or when a group already kept lies within half a
pitch and it reaches no register that is not already covered. Distance is
Manhattan, from a register's centre to the group's centroid. At the top no
group may stand within 10 um of a partition's pins: the lattice's middle
line runs through the partitions' clock pins, and without that keep-out four
groups landed in the channels right in front of the pin fields (run RH2).
Every input is
tied low, including the flop's clock and data, and every output is left
open. The gates and the tie are held against removal; the flop is left
free, because a held flop stops the tree builder. The flop is a plain
DFFHQN, which the chain stitching never takes, so no spare joins a chain.
An ECO that uses a group must first release the cell and the tie net.

.. list-table:: Spare cells by level (partition run P19, top run T29, at placement)
   :header-rows: 1

   * - Level
     - Pitch (um)
     - Reach (um)
     - Groups
     - Area (um2)
     - Share of the cell area
   * - Partition
     - 32
     - 36
     - 25
     - 47.75
     - 0.66%
   * - Top
     - 60
     - 60
     - 21
     - 40.11
     - 0.76%

The share counts against the level's standard cells without fillers,
decaps, taps and spares, and may not pass 1%. A pitch of 26 um in the
partition would take 1.003%. The top's own registers sit in its channels
and the centre region, so most lattice points there are dropped and the
pitch is wider. ``scripts/spare_check.tcl`` holds a placed or routed
database to all of this and writes the list of groups and places that the
integration notes carry.

Power
-----

Release 1.1's virus power by group (``scripts/power_groups.py`` on R2's
sign-off runs, ``runs/reports/power_groups_r11.txt``) shows where a saving
can come from. The delay cells take little, because a delay cell on a
scan link switches only with its flop's output. The clock network and the
registers' clock pins take the most.

.. list-table:: Virus power of release 1.1 by group (mW)
   :header-rows: 1

   * - Group
     - Partition
     - Top's own
   * - Clock network (tree and clock gates)
     - 11.05
     - 8.04
   * - Registers
     - 15.77
     - 5.56
   * - Combinational
     - 11.20
     - 4.18
   * - Delay cells
     - 0.33
     - 0.26
   * - SRAMs (at the specification's figures)
     - 21.20
     - 12.48
   * - In all
     - 59.53
     - 30.52

Removing the scan-link delay cells saves about 0.3 mW in the partition. The
tree builder's dummy loads are a further cause: 796 inverters in the
partition and 516 at the top that switch every cycle and only even out the
leaves. Without them the partition's clock network came to 10.0 mW against
10.9 mW at the tree (P12b, typical corner, clock activity only), with hold
and setup a little better. We therefore expect about 58.3 mW for the
partition and about 30.1 mW for the top's own cells and SRAMs, in R2's
window (1,123.2 to 7,973.1 ns) and with the same SRAM figures. The spare
cells add leakage only.

Run time
--------

Release 2.0's stages pin 12 threads, since its databases are new, and the
top's ECO takes one round, with the skew repair first. The serial path, from
measured times where a run exists:

.. list-table:: Release run budget (minutes)
   :header-rows: 1

   * - Stage
     - Budget
     - Measured
   * - Partition to GDS
     - 65
     - 61 (P16, detailed route 43); P19's detailed route 57
   * - Partition views for the top
     - 4
     - 3 (P16)
   * - Top to global route
     - 30
     - 34 (T29: synthesis and floorplan 3, placement 9, tree 7, global route 14)
   * - Top detailed route and final report
     - 90
     - 129 (T29: detailed route 120, four passes)
   * - Top ECO, one round
     - 40
     - 47 (R10, with one restart of its route)
   * - Both levels' sign-off, side by side
     - 45
     - over 74 at the top (R10, 11 jobs beside another run's route; stopped in its DRC)
   * - Flat IR and power by group
     - 5
     -
   * - In all
     - 279
     - at least 353 by the figures above

The partition's ECO runs beside the top's flow up to global route on 8
threads, where the top's stages are mostly single-threaded, and its final
views beside the top's detailed route, so that two detailed routers never
run at once. The two levels' sign-off and the own checks run side by side
at the end. By the measured figures a run from an empty build folder takes
at least 5 h 53 min here, at the edge of the six hours that the run is
given, and no run has yet gone from an empty build folder to the end.
