==============================
Shetland-VBE integration notes
==============================

Shetland-VBE is delivered to the chip as one hard block, ``vbe_top``, a
strip of 1007.1 by 173.88 um in ASAP7 that holds the four partitions
(``vbe_part``), the four staging SRAMs and the top's logic. It sits
between the frame-store interface on the north and the compositor on the
south, takes its stream input on the north edge, returns the stream output
on the south edge and has its AHB-Lite slave on the west edge. Supply comes
from a bump array over the whole strip. The ports and registers are given
in the interface specification, and the floorplan and budgets are derived
in the specification.

Both levels are SIGNOFF PASS. The partition, run P11, is the routed
database of run P8 with the partition's ECO stage, which cleared P8's
hold, slew, clock slew and IR misses. The top, run T14, is the routed
database of run T7 (built against P8's views) with three rounds of the
top's ECO stage, timed on P11's views and merged with P11's layout; the
third round swapped 62 cells to SLVT in place and changed no wire. Setup
at the top has +10.6 ps at the slow corner, and flat timing +10.0 ps; the
flat analyses meet the core clock skew and flat IR limits. Release 1.0 is
commit 791cf65: run R1, one ``make signoff`` from a clean clone of it
with the release bars, rebuilt both levels equal to P11 and T14 (the same
netlists, DEF and SPEF; GDS equal by ``strmcmp``), and both ended in
SIGNOFF PASS under the release bars with the same figures, with every own
check passing. The figures in these notes, which name P11 and T14, are
therefore the release's. What is open is listed under Open items.
Release 1.1 adds ECO 1 to the top (interface specification, sections
Row length check, Registers and Scan and test; these notes, section
Registers): STATUS bits 15:12 report a row of the wrong length on each
TDEST, ID reads 0x56420002, and chains 8, 9 and 10 hold 4,454, 4,453 and
674 flops. No port, pin, outline, supply or clock input changes. The ECO'd
top (``make top-eco1``, files in ``build/vbe_top_eco1/signoff/``), run
T22 with P11, is SIGNOFF PASS stage by stage and passes every own check
(README, section Targets and results). Release 1.1 is signed off: run R2,
one ``make signoff`` from a clean clone of commit a1e3f82 with the release
bars, rebuilt release 1.0 equal to R1, ran ECO 1 on its top (equal to T22's: the same database and netlist, SPEF and SDC but for their dates, GDS by ``strmcmp``),
and gave SIGNOFF PASS on ``vbe_part`` (28 passed) and on the ECO'd top (30
passed), with every own check passing. The views that release 1.1 hands
off are the ECO'd top's (``make handoff
TOP_FINAL=build/vbe_top_eco1/signoff/final HANDOFF=build/handoff_eco1``,
which ``make signoff`` runs) and the partition's of release 1.0. Figures
below name their runs: T14 is release 1.0's top and T22 the ECO'd top.

Each figure in these notes names the run that made it. A figure that
rests on the typical-only SRAM timing models, on the SRAM power that the
specification assumes or on estimated wires is marked as an estimate.


Outline and placement
=====================

The block is placed unrotated (R0), with the stream input edge facing the
frame store. Its origin is the lower left corner of the die.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Die
     - 1007.1 x 173.88 um, 175,115 um2 (at most 177,000 um2)
     - T7, floorplan
   * - Core
     - 1.08 um inside the die on each side
     - T7, floorplan
   * - Partition outline
     - 190.512 x 153.630 um, 29,268 um2
     - P8

The strip holds, from west to east, a channel for the AHB-Lite slave, two
partitions, the centre region with the staging SRAMs and the stream logic,
and two more partitions. Partitions 2 and 3 are mirrored, so that all
partition pins face the centre.

.. list-table:: Regions, west to east (um, run T7, floorplan)
   :header-rows: 1

   * - Region
     - x
     - Contents
   * - West channel
     - 0 to 12.0
     - AHB-Lite slave, hclk logic
   * - ``u_part0`` (R0)
     - 12.0 to 202.512
     - partition 0
   * - ``u_part1`` (R0)
     - 212.512 to 403.024
     - partition 1
   * - Centre region
     - 403.024 to 606.076
     - OUT0, IN0, IN1, OUT1, stream receiver and sender, distributors,
       gatherers
   * - ``u_part2`` (MY)
     - 606.076 to 796.588
     - partition 2
   * - ``u_part3`` (MY)
     - 806.588 to 997.1
     - partition 3
   * - East channel
     - 997.1 to 1007.1
     -

The partitions stand from y = 10.128 to 163.758 um, with the 10 um north and
south channels that carry the partition links. The top's outline follows
the partition's (run T3, on the larger partitions of runs P5 and P6,
measured 1010.124 by 174.420 um).

Routing layers
--------------

The block uses all routing layers over its whole outline. Signals are
routed on M1 to M7 in the top and on M1 to M6 inside the partitions. M8 and
M9 carry the supply grid from edge to edge, and over each partition M7 is
filled with the straps that join M8 to the partition's M6 supply pins.
Chip integration must therefore treat the outline as a blockage on M1 to M9
and route no chip signal over the block. Only the bump layer above M9 is
left to the chip.


Pins
====

The signal pins sit on the die edge. The flow places the pins inside
fixed regions (the middle 64 um of the north edge, the middle 56 um of the
south edge, and the west edge 15 um clear of either corner), so a pin can
move within its region between runs. The chip should take the positions
from the final database of the run it integrates. Those below are read
from T7's final database.

.. list-table:: Pin groups (run T7, final database)
   :header-rows: 1

   * - Group
     - Ports
     - Side
     - Layer
     - Pins
     - Along the edge (um)
   * - Core clock
     - ``core_clk``
     - north
     - M5
     - 1
     - x = 503.532
   * - Stream input
     - ``s_axis_*``, with ``s_axis_tready`` the only output
     - north
     - M5
     - 204
     - x = 471.564 to 512.748
   * - Core reset and test controls
     - ``core_rst_n``, ``scan_en``, ``test_mode``
     - north
     - M5
     - 3
     - x = 500.844 to 535.116
   * - Core scan inputs
     - ``scan_in[9:0]``
     - north
     - M5
     - 10
     - x = 472.620 to 535.500
   * - Stream output
     - ``m_axis_*``, with ``m_axis_tready`` the only input
     - south
     - M5
     - 172
     - x = 505.836 to 531.468
   * - Core scan outputs
     - ``scan_out[9:0]``
     - south
     - M5
     - 10
     - x = 475.596 to 520.620
   * - Fabric clock
     - ``hclk``
     - west
     - M4
     - 1
     - y = 153.900
   * - AHB-Lite and fabric reset
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, ``hreadyout``, ``hrdata``, ``hresp``
     - west
     - M4
     - 87 (53 in, 34 out)
     - y = 139.212 to 158.796
   * - Fabric scan chain
     - ``scan_in[10]``, ``scan_out[10]``
     - west
     - M4
     - 2
     - y = 151.980 (in), 15.084 (out)
   * - Supplies
     - ``VDD``, ``VSS``
     - top face
     - M9
     - 160 straps each
     - see Supply

That is 490 signal pins. The signal pin shapes are 0.024 by 0.084 um, and
the ``core_clk`` shape is 0.024 by 0.6 um.


Views
=====

Each level's flow writes its final files (``final.gds``, ``final.odb``,
``final.v``, ``final.spef`` and ``final.sdc``) into
``build/vbe_part/signoff/`` and ``build/vbe_top/signoff/``. The partition
flow also writes the partition's abstract, its timing views and its mean
register insertion (see Clocks) into ``build/vbe_part/views/``, which the
top reads as a hard macro.

``make handoff`` builds the hand-off views of both levels from the final
files into ``build/handoff/vbe_top/`` and ``build/handoff/vbe_part/``, and
reads each view back once: the LEF and Liberty against the netlist, the GDS
against the LEF, and the netlist with the SPEF and each mode's SDC.

.. list-table:: Hand-off views of the top
   :header-rows: 1

   * - View
     - File
     - Note
   * - Layout
     - ``vbe_top.gds``
     - holds the partition GDS and empty SRAM footprints
   * - Abstract
     - ``vbe_top.lef``
     - outline, pins and blockages
   * - Timing model
     - ``vbe_top_{slow,typical,fast}.lib``
     - extracted from the top with the partitions' own timing views
   * - Netlist
     - ``vbe_top.v``
     - partitions as instances of ``vbe_part``, chains 8 to 10 stitched
   * - Parasitics
     - ``vbe_top_{slow,typical,fast}.spef``
     - the top's nets only
   * - Constraints
     - ``vbe_top_func.sdc``, ``vbe_top_shift.sdc``
     - the block's own constraints of each mode

The partition's views are the same set under ``vbe_part``. The kit's
extraction rules have a single corner, so the three SPEF files of a level
hold one extraction. The hand-off was last built on runs P11 and T14,
and all 43 read-back checks passed. The timing models give these worst
clock-to-output delays at the lightest load.

.. list-table:: Worst clock to output in the hand-off timing models (ps)
   :header-rows: 1

   * - Model
     - Slow
     - Typical
     - Fast
     - Run
   * - ``vbe_part``
     - 483.8
     - 360.3
     - 289.2
     - P11
   * - ``vbe_top``
     - 974.5
     - 747.6
     - 626.4
     - T14

Release 1.1 hands off the ECO'd top's views, built the same way from
``build/vbe_top_eco1/signoff/`` into ``build/handoff_eco1/``; the
partition's views are release 1.0's. On run T22 all 43 read-back checks
passed, and the top's timing models give a worst clock to output of 980.1,
765.9 and 642.5 ps at the slow, typical and fast corners, 5.6 to 18.3 ps
more than release 1.0's (T14, in the table above). The AHB outputs,
``hresp``, ``hreadyout`` and ``s_axis_tready`` arrive up to 20.2 ps later
at TT; the stream outputs stay within 0.1 ps. The top's output timing
still meets its budgets at sign-off (output setup +114.2 ps at SS at
``s_axis_tready``, +132.4 ps in T14); README, section Open items, gives
the causes found.

Sign-off times each mode from its constraints, ``constraints/vbe_top.sdc``
and ``constraints/vbe_top_shift.sdc``, and chip-level timing should do the
same. The top's figures in these notes come from sign-off, which times
the top with the partitions as hard macros read through their timing
views, or, where a row says so, from the block read flat with the
partitions' netlist and parasitics.


Registers
=========

The register map is in the interface specification, section Registers.
Release 1.1 changes three of its words:

.. list-table:: Registers changed by ECO 1
   :header-rows: 1

   * - Address
     - Name
     - Release 1.0
     - Release 1.1
   * - 0x000
     - ID
     - 0x56420001
     - 0x56420002
   * - 0x008
     - STATUS
     - bits 15:12 read 0
     - bit 12 + p is partition p's length error, sticky, set by a row of
       the wrong length on TDEST p
   * - 0x00C
     - COUNTER_CLEAR
     - bit p clears partition p's three counters
     - bit p also clears its length error; a row error in the same cycle
       wins over the clear

A core reset clears the length errors too. Software that reads ID to tell
the releases apart can rely on bits 31:2 being the same in both. Nothing
else in the map, the AHB timing or the stream timing at the ports changes.


Clocks
======

``core_clk`` and ``hclk`` are asynchronous, and the block makes its
crossings between them, so the chip need not relate the two. Either clock
may run slower than its rated frequency in the table below, and ``hclk``
may stop while ``hresetn`` is high. The interface specification, section
Configuration and status transfer, gives the handshake timing that follows.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Functional period
     - Shift period
     - Setup and hold uncertainty
   * - ``core_clk``
     - north edge, M5
     - 841.7 ps (1.188 GHz)
     - 10 ns
     - 25 ps, 8 ps
   * - ``hclk``
     - west edge, M4
     - 2500 ps (400 MHz)
     - 10 ns
     - 75 ps, 8 ps

The ``core_clk`` pin drives a root buffer and from it a balanced H-tree
trunk of BUFx16f repeaters along the north channel to the four partition
clock pins, with five repeaters at the same distances on every path. The
top's own registers hang on spines of up to 24 BUFx12 stages, about 10 um
apart, that start at the trunk's buffers. Each cluster of registers takes
the stage at which it is clocked together with the partitions' registers,
that is, at a partition pin's arrival plus the partition's mean register
insertion below. A cluster that is still more than 12 ps early at the
slow corner on its best stage gets a pad buffer ahead of its tap. In run
T7 the target was 532.0 ps at the slow corner and 348.9 ps at the fast
corner, met with 12 pad buffers. The staging SRAMs are planned to be
clocked 90 ps (slow corner) and 60 ps (fast corner) ahead of the
registers, for hold on their inputs. ``hclk`` has a repeater chain of its
own from the west edge along the north channel and a spine down to its
registers. The whole block therefore looks to the chip like one sink per
clock, with the insertion delay below. Chip-level CTS should balance the
``core_clk`` pin against the mean over all registers (500.2 ps at the
slow corner and 323.3 ps at the fast corner in run T14, 500.4 and
323.3 ps in T7 before the ECO), and the ``hclk`` pin likewise.

.. list-table:: Partition insertion delay from its clock pin (ps, run P11)
   :header-rows: 1

   * - Measured at
     - Slow
     - Typical
     - Fast
   * - 10,336 registers, mean midway between early and late arrival,
       clock gates and SRAMs left out
     - 278.29
     - 210.52
     - 171.52

Any clock tree that drives a partition's clock pin, the top's among them,
must balance it against this figure. It is written beside each view
(``build/vbe_part/views/vbe_part_*.insertion``). The top was built on the
routed partition's views (run P8: 278.66, 210.76 and 171.70 ps) and its
ECO stage timed it on P11's; the partition's ECO moved the mean by less
than 0.4 ps. Each register counts at
the midpoint of its early and late arrival, which is how the top's
balance and flat timing measure a register, and only the registers that
flat timing counts are taken. The partition clocks its SRAMs ahead of its
registers, so the midpoint of the minimum and maximum clock path in its
timing view (267.9 ps at the slow corner in P8) lies well before the
registers and must not be used. The views used to give the late arrival
alone, 297.34, 224.62 and 182.70 ps, which carries the 5% late derate and
counted the clock gates as registers. Run T6 showed that this figure is
wrong for balancing, because with it the partitions' registers arrived
13.7 ps (slow) and 12.9 ps (fast) before the target that the top was
balanced to.

.. list-table:: Insertion delay from the clock pin (ps, midway between early and late arrival)
   :header-rows: 1

   * - Clock
     - Measured at
     - Slow
     - Fast
     - Run
   * - ``core_clk``
     - all 50,226 registers flat, mean (range)
     - 500.2 (443.1 to 532.2)
     - 323.3 (282.9 to 347.9)
     - T14, ``make flat-timing``
   * - ``core_clk``
     - the top's 8,882 registers, mean
     - 488.9
     - 311.6
     - T14, ``make flat-timing``
   * - ``core_clk``
     - each partition's registers, mean
     - 492.5 to 508.9
     - 318.3 to 329.4
     - T14, ``make flat-timing``
   * - ``hclk``
     - the top's registers, balance target
     - 465.1
     - 305.3
     - T7, clock tree stage

The ``core_clk`` rows come from the routed and extracted T14 with
P11's netlist and parasitics inside. Across all registers the core clock
spreads over 89.1 ps at the slow corner and 64.9 ps at the fast corner,
within the 100 ps limit (T7 before the ECO: 93.5 and 67.6 ps; run T3, on
the old tree, 194 ps and 158 ps). The spread inside one partition (68 ps
at the slow corner) takes most of it, and the partitions' means differ by
up to 16.4 ps. Flat timing measures
``core_clk`` only, so the ``hclk`` row gives the target to which the
tree stage balanced.

.. list-table:: Staging SRAM clock arrival before the mean register arrival (ps, run T14, ``make flat-timing``)
   :header-rows: 1

   * - SRAM
     - Slow
     - Fast
   * - ``u_out0``
     - 125.3
     - 79.4
   * - ``u_out1``
     - 126.8
     - 78.8
   * - ``u_in0``
     - 76.9
     - 54.0
   * - ``u_in1``
     - 76.8
     - 53.9
   * - planned
     - 90
     - 60

At the slow corner the output SRAMs are clocked 35 to 37 ps earlier than
planned, and their input paths lose that from their setup room. The ECO
stage recovered it on the data paths (threshold-voltage swaps, resized
cells and pin swaps on the write pointers' select trees) and left the
SRAM clocks as routed, since their inputs keep 30 ps of hold at the fast
corner (specification, section Clock distribution). The tree stage of T7
inserted 5,806 hold buffers, 5,445 of them on scan inputs and none at an
SRAM input, global route added 377 more, and the ECO 4.


Resets
======

Each clock domain has its own active-low reset, asserted asynchronously and
released inside through a two-stage synchronizer on the domain's clock. In
functional mode the chip can therefore release a reset at any time relative
to the clock. Every flop has a synchronous reset except the synchronizers,
the AHB slave's address and response flops, which take the first transfer
after ``hresetn`` rises before the synchronizer releases, and the
configuration handshake's toggles and data, which a reset holds still. The
minimum lengths below are counted in clock edges, so each clock must run
while its reset is low. The derivation of both lengths is in
the interface specification, section Resets.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After the release
   * - ``core_rst_n``
     - 16 core_clk cycles (13.5 ns)
     - The top leaves reset two edges after the pin rises, partitions 1 and
       2 five edges after it and partitions 0 and 3 six. ``s_axis_tready``
       rises at most 17.6 ns after the pin, with the registers as they
       stand when the pin rises.
   * - ``hresetn``
     - 8 hclk cycles (20 ns)
     - An address phase on the first ``hclk`` edge after the release is
       taken and answered as at any other time. STATUS and the counters
       read 0 for at most 25.9 ns.

The resets can be applied in either order, alone or together. Note that the
core waits for a configuration transfer from the fabric side started after
its own release before ``s_axis_tready`` rises, so the stream does not start
until ``hclk`` runs and ``hresetn`` is high. When ``core_rst_n`` rises
first, ``s_axis_tready`` rises at most 30.1 ns after ``hresetn``. A core reset alone keeps the AHB register values,
and a fabric reset alone lets the stripes under way finish and then disables
every partition at its next stripe.

Both reset pins are timed as asynchronous inputs in functional mode, with
assertion bounded by one period of their clock (841.7 ps and 2.5 ns) and no
hold check. In shift mode ``test_mode`` takes both resets straight from the
pins, past the synchronizers, and the pins are then timed as data on their
clocks like the other shift inputs. The synchronizers' own stages have no
removal check in shift mode, because with ``test_mode`` at 1 their outputs
reach no register. ``make reset-bypass`` shows this on T3's final netlist
(no endpoint behind the last stage of either synchronizer). Run T3, timed
before this exception, missed removal at those stages by up to 24.6 ps,
and T14's sign-off run has no removal miss (nor had T7's).


Port timing
===========

Each port budget counts from the mean clock arrival at the top's
registers, not from the clock pin. The minimum delays are 0 on all ports.
The analysis drives each input from a BUFx2_ASAP7_75t_R and loads each
output with 10 fF, and the chip side must stay within these.

.. list-table:: Port budgets, functional mode (ps)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Stream input
     - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``,
       ``s_axis_tuser``, ``s_axis_tdest``, ``m_axis_tready``
     - ``core_clk``
     - 340
     -
   * - Stream output
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``,
       ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tdest``
     - ``core_clk``
     -
     - 380
   * - AHB-Lite
     - inputs ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, outputs ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     - 1100
     - 1100
   * - Core scan
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``core_clk``
     - 340 (hold only)
     - 380 (hold only)
   * - Fabric scan
     - ``scan_in[10]``, ``scan_out[10]``
     - ``hclk``
     - 1100 (hold only)
     - 1100 (hold only)
   * - Resets
     - ``core_rst_n``, ``hresetn``
     - none
     - asynchronous, see Resets
     -
   * - Test controls
     - ``scan_en``, ``test_mode``
     - none
     - held at 0
     -

In functional mode the scan ports are checked for hold only, because
``scan_en`` is 0 and no chain captures ``scan_in``. In shift mode each port
has 3000 ps of input and output delay in the 10 ns cycle, against the mean
arrival of its clock.

As an example, take the core clock edge at the ``core_clk`` pin at time 0
at the slow corner. The top's registers see it at 488.9 ps on average
(run T14, flat timing). A stream input launched by that edge may reach
its pin as late as 488.9 + 340 = 828.9 ps, and a stream output reaches its
pin by 488.9 + 841.7 - 380 = 950.6 ps, which leaves the chip 380 ps to its
capturing register. Inside the block the budgets leave 476.7 ps from an
input pin to its first register and 436.7 ps from the last register to an
output pin, before OCV, so the receiver and the sender sit right at their
pins. Because the minimum delays are 0, the chip must also hold each input
until the edge has reached the block's registers on average. The mean moves
with each top run (518.4 ps in run T3), so the chip should take it from
the run it integrates.

The budgets hold only as far as the port registers are clocked at that
mean. In run T14 sign-off's port skew figure is 41.1 ps (T7: 41.4 ps),
within the 42.1 ps that it allows (run T3 missed, at 59.4 ps), with little
margin left for a later top run.


Scan and test
=============

The block has two modes, set by ``scan_en`` and ``test_mode`` together.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Constraints
   * - ``func``
     - 0
     - 0
     - 1.188 GHz and 400 MHz
     - ``constraints/vbe_top.sdc``
   * - ``shift``
     - 1
     - 1
     - both 100 MHz
     - ``constraints/vbe_top_shift.sdc``

``scan_en`` opens every clock gate and selects the scan inputs of every
flop, and ``test_mode`` bypasses both reset synchronizers. The chip must
tie both low in functional operation. Each mode holds them constant, so
neither is timed, and they must change only while the clocks are stopped
between shift and capture. No capture mode has been timed, and no test
patterns beyond the shift check have been generated.

The block has 11 chains, each on one clock. ``scan_in[2p+k]`` to
``scan_out[2p+k]`` is chain k of partition p, bits 8 and 9 are the top's
own core_clk chains and bit 10 its hclk chain. The top's RTL wires the
partition chains to their ports, and the flow stitches only the top's own
chains 8 to 10 in layout. The ASAP7 scan flop has only a QN output, so each
flop in a chain inverts and a chain with an odd number of flops returns its
pattern inverted.

.. list-table:: Scan chains (final netlists of runs P11, T14 and T22)
   :header-rows: 1

   * - Bit
     - Chain
     - Clock
     - Flops, release 1.0 (T14)
     - Flops, release 1.1 (T22)
     - Out against in
   * - 0 to 7
     - chains 0 and 1 of partitions 0, 1, 2, 3
     - ``core_clk``
     - 5,168 (P11)
     - 5,168 (P11)
     - true
   * - 8
     - top chain
     - ``core_clk``
     - 4,440
     - 4,454
     - true
   * - 9
     - top chain
     - ``core_clk``
     - 4,439
     - 4,453
     - inverted
   * - 10
     - top chain
     - ``hclk``
     - 670
     - 674
     - true

A full load is 5,168 shift cycles, 51.7 us at 100 MHz, in both releases:
ECO 1's 32 new flops lengthen only the top's own chains, and each keeps its
polarity. The shift check (``make scan-shift``) passes a pattern through
both chains of the P11 partition netlist and through all 11 chains of the
T14 netlist and of the T22 netlist. Its
simulation gives every flip-flop model a 10 ps clock-to-output, because
with the kit's zero-delay models a flop behind more clock buffers than
its neighbour took the neighbour's new value, and two of T7's top chains
shifted short. The top's chains leave out the synchronizers' first
stages, so that no chain ends on a flop that can go metastable in
functional mode.


Supply
======

The block has one supply domain, VDD and VSS, at 0.7 V nominal. Its supply
pins are the M9 straps of its grid, and its only supply connection is the
bump array over them.

Bump plan
---------

The bumps form a checkerboard on a 50 um pitch in both directions, centred
on the die. Column i (0 to 20) is at x = 3.550 + 50 i um and row j (0 to 3)
at y = 11.940 + 50 j um. A site is VDD where i + j is even and VSS where it
is odd, so the corner site at (3.550, 11.940) is VDD. Each 16 um pad covers
three M9 straps of its net, except in the end columns, where a pad covers
one strap (west) or two (east).

.. list-table:: Bump array (run T7, floorplan)
   :header-rows: 1

   * - Figure
     - Value
   * - Pitch
     - 50 um in x and y
   * - Sites
     - 21 columns x 4 rows, 84 in all
   * - VDD bumps
     - 42
   * - VSS bumps
     - 42
   * - Pad size assumed
     - 16 um
   * - First site
     - (3.550, 11.940) um, VDD
   * - M9 straps under the pads
     - 120 of each net

The bump coordinates are written by the top's floorplan step
(``make top-floorplan``) into ``build/vbe_top/bumps.csv``, beside the IR
sources that the sign-off configuration carries. ``make bump-sources``
fails when the configuration's sources differ from the floorplan's. The
bump plan in the specification, section Power and clock distribution, gives
about 17 by 3 sites for the first outline estimate, and the array grew with
the outline.

Top supply layers
-----------------

M9 and M8 carry the bump current across the strip in straps as wide and as
dense as the deck allows, alternating between VDD and VSS. Over each
partition M7 is filled with straps that meet every M8 strap above and every
partition supply pin on M6 below. In the channels and the centre M7 stays
sparse for the top's signals, and M5 and M6 straps feed the rails and the
staging SRAMs' M4 supply pins.

.. list-table:: Top grid (run T7, floorplan)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Straps, VDD and VSS
   * - M9
     - vertical, full height (171.738 um)
     - 2.0
     - 6.25, VDD and VSS 3.125 apart
     - 160 and 160
   * - M8
     - horizontal, full width
     - 2.0
     - 6.25, VDD and VSS 3.125 apart
     - 27 and 27
   * - M7, over the partitions
     - vertical
     - 0.544
     - 1.28
     -
   * - M7, channels and centre
     - vertical
     - 0.544
     - 10.8
     -
   * - M6
     - horizontal
     - 0.288
     - 5.4
     -
   * - M5
     - vertical
     - 0.12
     - 5.4
     -
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     -

The top's sign-off configuration takes ideal supplies at four points, 4 um
apart, on each M9 strap of the net under each pad, 480 points per net on
T7's grid (168 on T3's). The chip's bump stack must make the same
connection, to every strap under the pad.

Current at virus power
----------------------

The power virus is the testbench's workload run, with all four partitions
at full rate, and its power is taken over the window in which the bench
measures that rate. Power is read at the typical corner, with each
partition counted at the power of its own sign-off run and each SRAM at the
figure that the specification gives for IR analysis (1.5 mW for a 256x64,
1.0 mW for a 128x64 and 3.0 mW for a 256x256). All of these figures are
estimates, because the SRAM power is that assumed figure and the activity
comes from a simulation without cell delays, which leaves glitch power out.

.. list-table:: Power and supply current (estimates)
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Each partition
     - 59.53 mW, of which 21.20 mW in its 15 SRAMs
     - P11, sign-off ``power``
   * - Static IR drop inside a partition, VDD and VSS
     - 0.394% and 0.330%, limit 0.6% (P8: 0.851% and 0.382%)
     - P11, sign-off ``ir``
   * - Block power at the workload
     - 268.6 mW, with the partitions at 59.53 mW each
     - T14, sign-off ``power``
   * - Current per rail at 0.7 V
     - 384 mA
     - T14, from the block power
   * - Current per rail at 1.25 x virus power
     - 480 mA
     - T14, from the block power
   * - Mean current per bump, at virus power and at 1.25 x
     - 9.1 mA and 11.4 mA
     - T14, over 42 bumps per net
   * - Static IR drop of the top, VDD and VSS
     - 0.884% and 0.694% (6.19 and 4.86 mV), limit 1.8%
     - T14, sign-off ``ir``

The top's figures rest on the partition power of run P11 and on the grid
above. Run T3, with the partitions' SRAMs at their Liberty power
(95.4 mW a partition) and an older grid of 1.6 um M8 and M9 straps every
12.5 um, gave 411.3 mW and a drop of 6.32% and 6.01%. The IR analysis
does not report the current of each bump, so only the mean is given.

Sign-off measures the drop of each level alone. ``make ir-flat`` adds the
top's drop at each partition's supply pins to the partition's own map,
placed into every instance, and holds the sum at 1.25 times virus power to
3% of the supply. On the maps of runs P11 and T14 every rail passes.

.. list-table:: Flat static IR drop at 1.25 x virus power (runs P11 and T14, ``make ir-flat``, estimate)
   :header-rows: 1

   * - Rail
     - Worst pin
     - In the top
     - In the partition
     - Total
   * - VDD
     - ``u_part1``, ``clkbuf_sram_10``
     - 0.867%
     - 0.492%
     - 1.359%
   * - VSS
     - ``u_part0``, ``clkbuf_sram_0``
     - 0.642%
     - 0.412%
     - 1.054%
   * - VDD, the top's own cells
     - ``clock_spine4_6``
     - 1.105%
     -
     - 1.105%
   * - VSS, the top's own cells
     - ``clock_spine4_6``
     - 0.867%
     -
     - 0.867%

The limit is 3%. On the maps of runs P8 and T7 the worst pins were at
1.930% (VDD, ``clkbuf_sram_11`` on the partition's north edge) and 1.119%
(VSS), and on those of P6 and T3 at 8.37% and 7.92%. The partition's ECO
moved its eight north SRAM clock buffers 15 um into the core (runs P10,
P11), which took its own share from 1.063% to 0.492%.


SRAM models and estimates
=========================

All SRAMs in the block are fakeram models from the kit. Each model has one
Liberty view, characterized at the typical corner, which we use at the slow,
typical and fast corners with a 10% derate on its cells (twice the 5% OCV
of the standard cells). The models have an abstract but no layout.

.. list-table:: SRAM models
   :header-rows: 1

   * - Macro
     - Where
     - Count in the block
     - Views
   * - ``fakeram7_256x256``
     - top, staging IN0, IN1, OUT0, OUT1
     - 4
     - LEF, typical Liberty, no GDS
   * - ``fakeram_256x64``
     - partition, vertical stage history
     - 48 (12 per partition)
     - LEF, typical Liberty, no GDS
   * - ``fakeregfile_128x64``
     - partition, vertical stage sums
     - 12 (3 per partition)
     - LEF, typical Liberty, no GDS

Sign-off reads the SRAMs through views that ``make sram-views`` writes into
``build/sram_views/``. They are the kit's Liberty files without the power
tables, so each SRAM counts in power and IR at exactly the specification's
figure. In P11 the 15 SRAMs of a partition come to 21.20 mW, which is the
21 mW of those figures plus the switching power at their pins.

These figures therefore rest on the models and are estimates:

* every setup and hold slack on a path into or out of an SRAM, at both
  levels and in the flat analysis, the +11.3 ps slow-corner setup on the
  write inputs of ``u_out0`` (run T14) among them,
* the block, partition and SRAM power, and so the supply current above,
* the static IR drop at both levels,
* DRC and LVS, which take each SRAM as its LEF pins and check nothing inside
  the footprint.

The GDS holds an empty footprint for each SRAM. The chip's layout merge
must put the real macros in these places, and the real macros' views will
move the figures above.

DRC ran on a sample of the die, 64 of 320 windows for the partition (run
P11) and 364 of 1,818 for the top (run T14), and passed at both
levels. Its markers in the rules that stock blocks also break were not
judged (34,802 in 14 rules for the partition in P11, 979,995 in 18 rules
for the top in T14).


Open items
==========

What remains open for release 1.1 is below; none of its checks misses, and
``signoff/pending`` holds only release 2.0's rows.

Both levels are SIGNOFF PASS (runs P11 and T14, rebuilt by the release
run R1). Margins are thin in three places: the top's port skew
(41.1 ps against 42.1 ps), hold at the fast corner (+1.9 ps at the top,
+2.2 ps in the partition, +1.1 ps flat) and setup at the top (+10.6 ps;
flat +10.0 ps, on the SRAM write inputs and the distributors' limit
registers).

The ECO stages route with the clock tree's non-default rules taken off
(double spacing on the tree's nets; read back from a routed database the
rule made the router report spacing markers that the DRC deck does not
see). The final databases carry no such rule: the wires that the first
route laid keep their spacing, and the few clock nets that the ECOs routed
again (one leaf at the top; one gated fetch branch and the eight moved
SRAM clock buffers' nets in the partition) are at the normal spacing.

For chip integration, the items that matter most are the insertion delay
of the core clock, which chip-level CTS must balance against the
partition's mean above, the IR drop, which was analysed with ideal
supplies at the bumps and so leaves out the bumps and the package, and
the timing at the staging SRAMs, which depends on the real SRAM views.


Release 2.0, not yet signed off
===============================

Release 2.0 is not signed off and is not handed off; the views above stay
release 1.1's. Its top carries release 1.2's five repairs of the top's RTL
(the interface specification states the repaired behaviour), and its last
release run, R10, signs its partition off (SIGNOFF PASS under the release
bars) while its top misses clock slew on one wide leaf of snapshot
registers, one data slew pin and setup by 6.7 ps at SS, with flat core_clk
skew 105.5 ps at SS against 100. This section gives what release 2.0
changes at the block's boundary, from R10's final databases, so that the
chip's plan can follow.

Outlines
--------

The partition is 190.512 by 149.040 um (28,394 um2, release 1.1 190.512 by
153.630 um): release 1.1's width, with the height cut out of the central
band between the macro rows. The top is 1,007.100 by 169.290 um (170,492
um2, release 1.1 1,007.100 by 173.880 um): the partition's height plus a
channel of about 10 um on the north and on the south. The top keeps its
width, its pin sides (stream input on the north edge, output on the south,
AHB-Lite on the west) and its pin order. The partitions stand at x =
12.000, 212.512, 606.076 and 806.588 um and y = 10.128 um, u_part2 and
u_part3 mirrored (MY); the staging SRAMs stand at x = 415.024 (u_out0),
450.274 (u_in0, MY), 525.576 (u_in1) and 560.826 um (u_out1, MY) (run
T29's floorplan, which R10 used). The partition's 67 pins stay on its east
edge in release 1.1's order, 0.720 um apart, from y = 53.628 to 102.588 um
(shape centres), with ``core_clk`` at y = 74.508 um (run P19).

Scan
----

The chains keep their ports and their number: two per partition and 11 at
the top, chains 8 and 9 on ``core_clk`` and 10 on ``hclk``. Their order is
new: each clock's flops follow its tree, and lockup latches (DLLx1,
transparent while the launch clock is low) stand on the links whose clock
paths part two or more levels up with negative hold slack (3 in the
partition, 23 at the top). A lockup passes the shifted bit half a cycle
after the launch edge, so a chain still shifts one bit a cycle and keeps
its length in flops. On R10's final netlists the partition's chains hold
5,168 flops each and the top's chains 8, 9 and 10 hold 4,454, 4,454 and 679
flops; chain 10 returns its pattern inverted and the others true (the
interface specification, section Scan and test). Each chain port of both
levels has one buffer beside its pin, the only load of ``scan_in[i]`` and
the only driver of ``scan_out[i]``.

Spare cells
-----------

Both levels carry groups of 17 spare cells (specification, section Release
2.0, Spare cells): 25 groups in each partition on a 32 um pitch, every
register within 36 um of a group, and 21 at the top on a 60 um pitch, every
register within 60 um. At the top no group stands within 10 um of a
partition's pins, where the tracks belong to the pins' nets. Their inputs
are tied to the group's TIELO and their outputs are open. To use a cell, an
ECO releases its hold (dont_touch) and the tie net's, disconnects the input
from the tie and routes the new nets; the flop's clock must be brought from
a nearby leaf. The tables are the listings that ``scripts/spare_check.tcl``
wrote on R10's final databases, each with the group's centroid in um and
its cells.

.. csv-table:: Spare groups, partition (run R10, final database)
   :file: ../runs/reports/spares_vbe_part_r10.csv
   :header-rows: 1
   :widths: 10 8 8 74

.. csv-table:: Spare groups, top (run R10, final database)
   :file: ../runs/reports/spares_vbe_top_r10.csv
   :header-rows: 1
   :widths: 10 8 8 74
