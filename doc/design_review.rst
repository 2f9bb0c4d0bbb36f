==========================
Shetland-VBE design review
==========================

The table records the faults found by reading the requirements and the plan
before design work began, each with its fix and the test or run that covers
it. O rows concern ordinary operation, L rows limits, errors and mode
changes, B rows budgets, and S rows come from a second reading of the plan.

The C (clock) and P (power) rows come from a reading of the redesigned
clock and power distribution and its flow scripts before the next full run.
Their figures are from the clock and power grid development runs on the P6
views and from short timer reads of those databases, and they are estimates
on placement parasitics unless a row says otherwise.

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
   * - C1
     - The top aims its registers at the midpoint of the partition view's
       minimum and maximum clock tree path, and in the P6 views the maximum
       (327.4 ps at SS) is set by the SRAM clock pins, which lag there. In
       the flat estimate the partition registers end about 297 ps after the
       partition pin, while the latest SRAM clocks (stage 2 banks and
       stage 1 column sums) come about 331 ps after it. Once the partition clocks its SRAMs 4 to 55 ps ahead,
       the maximum falls to the registers and the midpoint moves from
       276.3 ps to about 261 ps, 20 ps before the partitions' mean register
       arrival (281 ps after the pin). Every tap stage, the 88.0 ps flat skew
       and the staging SRAM leads would then have to be found again.
     - high
     - The partition flow writes its mean register clock latency per corner
       (SRAM pins excluded) beside its views, and the tap balance aims at
       that. The top's clock is rebuilt and measured again on the views of a
       partition run with the new SRAM clocking before the next full run.
     - The tap balance log target against the partition's mean register
       latency, and the flat skew of ``make flat-timing-estimate`` on the new
       views
   * - C2
     - The flat skew at SS is 88.0 ps on estimated wires, against 100 ps.
       Its latest register is the top's own (``u_counters.event_q`` at
       537.1 ps, while the partitions end at 511.8 ps). The stage choice
       weighs both corners equally although only SS is near the limit
       (51.3 ps at FF), so 20 of the 65 register taps end the balance 15 to
       30 ps late at SS while within 11 ps of the target at FF
       (``u_counters#3`` at +30.2 ps with a 29.7 ps spread). The closing
       check allows 40 ps on a tap's mean and looks at SS only. In T3 the
       step from estimated to extracted wires moved SRAM hold by about 24 ps,
       and a clock step of even half that size uses up the 12 ps of margin.
     - high
     - The stage choice keeps every tap's registers inside the SS window that
       the partitions leave (their earliest register plus 100 ps, less
       10 ps for routing) and only then fits FF. The closing check tests the
       earliest and latest register of each tap at both corners against
       that window and stops the flow outside it.
     - Flat skew at SS and FF from the project's flat timing on the routed
       top, and the closing check in the clock tree log
   * - C3
     - A staging SRAM tap aims 60 ps (FF) ahead of the register target, but
       its hold is set by the registers that write it. The 168 registers
       behind ``gen_lane[1].u_gather.u_hold_gate`` write ``u_out0`` and start
       at 282.2 ps at FF (middle 297.1 ps, spread 29.9 ps), and the SRAM
       clock arrives at 239.0 ps. That is 43.2 ps ahead against the 40 ps
       that hold needs, so 3 ps are left of the 20 ps carried for the step to
       extracted wires that cost T3 18.8 ps on these inputs. At SS the same
       stage puts the SRAM 101.5 ps ahead of the register target where 90 ps
       were asked, and those 11.5 ps are lost in setup on ``wd_in``, the
       worst setup path before repair (-50.3 ps).
     - high
     - Each SRAM tap is balanced against the earliest arrival of its own
       writing registers (found through the fan-in of its inputs) at FF with
       the 20 ps allowance, and against their latest arrival at SS for
       setup, and the flow stops when no stage meets both.
     - Hold at FF and setup at SS on ``u_out*`` and ``u_in*`` inputs in
       sign-off timing of the routed top, and the count of hold buffers on
       SRAM inputs in the clock tree log (goal 0)
   * - C4
     - The partition takes each SRAM clock two levels above the nearest
       full-depth leaf, whichever registers that leaf clocks. Run P8 measured
       the lead at SS only, on placement parasitics, and found -3 to -1 ps
       for the column sums of vertical stages 0 and 1 and as little as 4 ps
       for stage 1 banks. Scaled to FF (20 ps a level against 35 ps at SS)
       these give 2 ps or less against the 40 ps that the 50 ps SRAM hold
       needs, so those inputs take the five hold buffers each that the
       redesign was meant to remove. Run P6 gives no guide, because its
       SRAM clocks lag the registers by 16.6 to 50.0 ps in the flat estimate.
       The lead costs no setup: the worst SRAM input in run P6's routed
       database has +427.8 ps at SS.
     - medium
     - The branch for each macro is chosen by measured arrival, walking up
       from its leaf until the macro is 40 ps ahead of the registers that
       write it at FF. The clock tree step prints the lead of every macro at
       both corners and stops the flow below that.
     - The partition's clock tree log at both corners, hold at FF on macro
       inputs in its sign-off timing, and its hold buffer count on macro
       inputs
   * - C5
     - The partition view folds the partition's own clock tree (139.0 to
       216.8 ps at FF) into the hold constraints of its inputs, where the 5%
       derate of the top's analysis does not reach it. The top therefore
       repairs hold into partition pins with about 7 to 11 ps less OCV than
       the flat analysis applies, and the partition fixes its input hold with
       0 ps from outside. Neither level repairs that difference, and the flat
       estimate already misses hold at FF by 0.6 ps on a scan link.
     - medium
     - The top's flow adds 11 ps of hold uncertainty on paths that end at
       partition inputs (a flow-only constraint, with the reason written
       beside it), or the partition writes its view with the derate applied
       to its clock tree.
     - Flat hold at FF and SS into ``u_part*`` inputs from the project's
       flat timing on the routed top
   * - C6
     - The top repairs hold with 5 ps of margin. In T3 the step from
       estimated to extracted wires took about 24 ps on the staging SRAM
       inputs (signed off at -18.8 ps at FF) and left scan paths at the
       west end at -10.5 ps (SS) in the functional mode and -16.3 ps (FF) in
       the shift mode. The redesigned tree removes the long leaves behind
       the west-end misses but not the step itself, and the flat estimate on
       the new tree is already at +5.1 ps of shift hold at FF.
     - medium
     - The top keeps 10 ps of hold margin, as the partition does, and a hold
       repair on extracted parasitics follows detailed routing before
       sign-off.
     - Hold at FF and SS in both modes in the top's sign-off timing
   * - P1
     - The IR sources in the top's sign-off configuration are still those of
       T3's grid (one point column per pad, VDD at x = 8.187 + 50k um and VSS
       at 1.937 + 50k um). On the new grid the M9 straps of VDD run at
       6.625 and 12.875 + 50k um and those of VSS at 3.5 and 9.75 + 50k um,
       2 um wide, so every listed source falls into a gap between straps.
       Sign-off's IR check would then either find no metal at its sources or
       feed the grid at points that do not exist.
     - high
     - The 488 points per net that the floorplan step writes from the new
       grid replace the old lists, and the flow compares the configuration
       with the floorplan's bump file and stops when they differ.
     - The comparison failing once on the old lists, then the top's
       sign-off IR figure on the routed top
   * - P2
     - The top's solve ties all M6 supply pins of a partition to one node
       and charges that node's drop to every pin of the instance. A
       partition is 191.3 by 154.2 um, about four by three bump pitches,
       and a pin midway between two bumps of its net sees more drop than the
       average. The sensitivity is known: with sparser M7 the single-node
       estimate swung from 1.0% to 2.3% with where the straps fell. The
       flat sum can therefore pass while a real pin is over.
     - medium
     - The top's solve draws each partition's current at its own pins, from
       the partition's own solve (or per unit of pin length), and the flat
       sum takes the top's drop pin by pin.
     - ``make ir-flat`` with the distributed partition current, against
       the single-node figure, at 1.25 times virus power
   * - P3
     - Nothing checks current density. At 1.25 times virus power a bump
       over a partition feeds about 25 mA, which leaves its pad on three
       2 um M9 straps in two directions, about 4 mA (2 mA per um) per strap
       next to the pad. The 8 bumps of the end columns reach only two straps
       of their net (6 mA, 3 mA per um). The kit gives no EM limit, so no
       figure can pass or fail.
     - low
     - The top's IR run also writes the current of every grid segment and
       via (``analyze_power_grid -enable_em``). The worst current per um on
       M7 to M9 and per cut on V6 to V8 goes into the run record, marked
       unchecked because the kit has no limit.
     - The EM report of the top's IR run on the routed top

Three of these rows were acted on before the next top run (T4). For C1,
the partition views now carry the mean register insertion, which the top
balances to. For C6, the top repairs hold 10 ps beyond its constraints
after the tree and after global route. For P1, the IR sources in the top's
sign-off configuration follow the new straps, and ``make bump-sources``
fails when they differ from the floorplan's. Run T7 is the first sign-off
run to see them: the SRAM inputs need no hold cell, IR passes at 0.884%
(VDD) and 0.694% (VSS) on the bump sources, and the flat IR check passes
at 1.93% (VDD) at 1.25 times the virus power.

The first fix of C1 was itself wrong, and run T6 found it. The insertion
written beside the views was the late arrival alone, which carries the 5%
late derate, and it counted the clock gates as registers, while the
balance loop and flat timing take each register midway between early and
late. T6's flat estimate put the partitions' registers 13.7 ps (SS) and
12.9 ps (FF) before the top's target, with 106 ps of flat skew. The views
now write the midway mean over the registers that flat timing counts
(278.66 ps against 297.34 ps at SS on P8), and T7's flat skew is 93.5 ps
at SS and 67.6 ps at FF. The other rows stay open.

ECO 1 (release 1.1)
===================

The E rows come from a reading of the requirements, the interface
specification's sections changed for release 1.1 and the plan's section
ECO 1, before the ECO was first run on the database. Each row's cover is a
bench run on the patched RTL and the ECO netlist, or a check of the ECO's
sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - A source that never sets tlast set the error once, and the count
       then stayed past the end of the row. After a clear the bit stayed
       0 although every later row broke the rule.
     - high
     - A 22nd beat without tlast ends the row, so such a source sets the
       error again every 22 beats.
     - test=tlast, tlast held at 0 and the error set again after a clear
   * - E2
     - If the port register's valid stayed set while ``s_axis_tready``
       held a beat, every stall cycle would count as a beat and a legal
       stream would set the error.
     - high
     - None needed. ``in_valid`` is the registered accept, one cycle for
       each beat, which the specification now states.
     - test=noninterleaved and test=backpressure, with the errors read as 0
       at the end of every legal run
   * - E3
     - Software that clears the counters at every frame and polls STATUS
       less often loses an error set between its last read and the clear.
     - low
     - The change request ties the clear to COUNTER_CLEAR. The
       specification tells software to read STATUS before the clear and
       gives the time after which STATUS shows a clear (40.2 ns).
     - test=tlast, error cleared by COUNTER_CLEAR
   * - E4
     - The plan did not name the flops of the clear. The core's copy would
       clear the error one transfer after the counters, and the hclk data
       register is a crossing into the receiver.
     - medium
     - The clear is the handshake's capture term with the hclk data
       register's clear bits, the same crossing and the same maximum delay
       (``u_cfg_sync.data_*`` to core_clk) as the counters' clear in
       release 1.0.
     - crossings and timing of the ECO's sign-off run, test=tlast clear in
       the cycle of a mismatch
   * - E5
     - New flops on the stream port registers' leaves would move those
       leaves' latency and the ports' skew, and with release nets held no
       repair could follow.
     - high
     - New clock pins join the nearest leaf that clocks no port register.
     - port skew in the ECO's sign-off run against release 1.0's
   * - E6
     - The plan pointed to chain lengths that the specification did not
       give.
     - medium
     - The specification's section Scan and test gives each chain's length
       in both releases.
     - scan shift check on the ECO netlist
   * - E7
     - A row cut short without tlast, then a legal stripe: the check
       counted the new stripe's beats on from the cut row, flagged the
       legal stripe after a clear and was in step only at its tlast.
     - high
     - A stripe's first beat starts a row, and it sets the error when the
       row before it is not complete.
     - test=tlast, a cut row followed by a stripe, then a legal stripe
       after a clear
   * - E8
     - The specification did not say what a bad stripe does when it is
       dropped at a disabled partition.
     - low
     - Dropping follows ``s_axis_tuser[0]`` alone, so nothing is left
       behind, which the specification now states.
     - test=tlast, bad rows on a disabled TDEST
   * - E9
     - STATUS reads 0 after ``hresetn`` with no bound on when the core's
       errors show again.
     - low
     - The specification gives 33 ns from the release.
     - not run: no bench run measures it
   * - E10
     - A stripe with a wrong number of whole rows sets no error although
       its partition's output is undefined, and a misplaced tlast sets one
       although the output is good.
     - low
     - None. The specification states that the row count is not checked
       and that the error does not say whether the output is good.
     - none
   * - E11
     - The same-edge rule seemed untestable from the ports, since the
       clear's edge depends on the synchronizers.
     - medium
     - A CTRL write that changes the partition's enable rides the same
       transfer as the clear and acts on the same edge, and STATUS
       discarding shows which beats the old enable judged.
     - test=tlast, clear in the cycle of a mismatch
   * - E12
     - A polarity slip on one of the release's QN nets in the ECO logic
       would flag every legal row, and the plan named no check of the ECO
       netlist.
     - high
     - The ECO's sign-off proves the ECO netlist against the patched RTL
       (equiv, rtl) and runs the bench on it (gatesim).
     - equiv, rtl and gatesim of the ECO's sign-off run
   * - E13
     - Constraints written as explicit lists would leave the four new
       snapshot bits without the status bundle's maximum delay.
     - medium
     - The constraints name ``u_cfg_sync.status_core_q*``, and the ECO
       reads them once its cells are in.
     - exceptions and timing of the ECO's sign-off run
   * - E14
     - The hold allowance counted no scan-input path into the new flops or
       into the chain flop after each splice.
     - low
     - The run record splits the cells added into logic, hold and clock
       buffers against the estimate.
     - cells_added goal of the ECO's sign-off run
   * - E15
     - Three figures of release 1.0's specification were off: 16 core
       cycles are 13.5 ns, not 19; three round trips are 40.2 ns; three
       edges and a round trip are 15.9 ns.
     - low
     - Corrected in the specification.
     - none needed, text only
   * - E16
     - Four partitions need 88 beats every 170 cycles, 0.52 a cycle, not
       half a beat.
     - low
     - Corrected in the specification.
     - test=workload measures 4.0 pixels a cycle with the bench's source

Release 2.0
-----------

The R rows come from the review of the release 2.0 job's definition. The V
rows come from one fresh reading of the specification's Release 2.0 section
and the release 2.0 floorplans (the partition routed in run P16, the top
placed in run T24), with only the requirements beside them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The area claim had no bar, and spare cells could use up the saving:
       taking out about 3,500 delay cells frees 357 um2 of P11's 8,036.9
       um2, and 1,000 spare cells at 0.35 um2 bring it back.
     - high
     - Spare cells at most 1% of each level's cell area; die area below
       release 1.1's at both levels; outlines with and without the spares.
     - spare_check.tcl on both levels; die_area_um2 goals of
       vbe_part_r2.toml (28,394) and vbe_top_r2.toml (170,492) at the
       height cut; run RH2 (spare check on the routed partition: 0.629%
       of its cell area; at the top's global route: 0.706%)
   * - R2
     - The scan-link target could be met by moving the delay instead of
       removing it, with a lockup latch or an upsized driver on every link.
     - high
     - Every cell between a flop's output and the next scan input counts;
       lockups at most the branch and level crossings; 1.1's hold margins
       kept.
     - cell_classes.tcl (scan-link class counts every kind); FLW-0942
       lockup count against FLW-0941's crossings (P16: 3 against 196)
   * - R3
     - The power goal could be met by the partitions alone, and some
       baselines were release 1.0's.
     - medium
     - Separate power goals for the partition (59.53 mW) and the top's own
       cells and SRAMs (30.52 mW), 1.1's figures in each mode as baselines.
     - power_groups.py on both levels (runs/reports/power_groups_r11.txt
       for release 1.1); release 2.0 on run R10's databases: partition
       58.30 mW, the top's own cells and SRAMs 29.89 mW
       (runs/reports/power_groups_vbe_*_r10.txt)
   * - R4
     - Building 2.0 in 1.1's folders would overwrite the views, GDS and
       start database that 1.1's configurations read.
     - high
     - Release 2.0 builds under build/r2 with flow variants of its own;
       release 1.1's run is commit a1e3f82, and ECO 1's metal change is
       kept outside the build.
     - closed: release 1.1's files were unchanged from d6d2665 to 4e4a603,
       and release 1.1 rebuilds from commit a1e3f82 (run R2)
   * - R5
     - The six-hour release run had no budget.
     - medium
     - A budget for each stage from measured times (specification, section
       Release 2.0, Run time), 12 threads, two top ECO rounds.
     - the release runs R10 and R11 (runs/r10_release.rst) and the
       specification's measured times: at least 5 h 53 min from an empty
       build folder, which no run has yet done
   * - V1
     - The tree-order walk is cut into equal chains, so a chain's first and
       last flops are wherever the cut falls. In the partition the port
       register step ran before the new order, so the flops that now end
       the chains were not pulled toward the mean arrival, and shift port
       skew has 0.7 ps to spare at the top.
     - high
     - Run the chain order before the port register step in the
       partition; measure the links that cross between levels again on
       2.0's databases.
     - closed: sign-off's port skew in run R10, partition 5.2 ps, top
       27.5 ps in func (limit 42.1) and 43.1 ps in shift (limit 500)
   * - V2
     - Chains 8 to 10 could join the core_clk and hclk walks in one chain,
       whose junction link no lockup covers.
     - high
     - None needed: scan_order.tcl walks and cuts each clock's chains
       apart (SCAN_CHAINS gives core_clk 8 and 9, hclk 10), as the
       section now says.
     - FLW-0940 lines of T24 (chains 8 and 9 on core_clk, 10 on hclk)
   * - V3
     - The utilization figure had no stated definition or stage; counted
       at placement it would read about 50%.
     - high
     - The section states it: standard cells (logic, tap, tie, spare) over
       the placeable rows less hard blockages, on the final database, as
       the layout targets measure it.
     - make layout-targets on the final partition; P16 52.08% at global
       route
   * - V4
     - The spare flop has its clock and data tied, so it is unclocked for
       the timer, and a metal-only ECO that uses it must bring a clock
       wire up to 36 um (60 um at the top) from a leaf.
     - medium
     - Kept: the change request keeps spares out of the chains; sign-off's
       constrained check passes with the tied clocks (helper run on the
       placed partition). The reach to a clock leaf is listed as open.
     - open: integration notes, section Spare cells
   * - V5
     - One TIELO drives all 37 inputs of its group and is held, so a
       capacitance or fanout limit on it cannot be repaired.
     - medium
     - Sign-off's electrical check on both levels decides.
     - closed: the partition's electrical check passes (runs P19 and R10,
       13 of 13 items); at the top (R10) capacitance and the port buffers
       pass, and its one failing item is a data slew pin elsewhere
   * - V6
     - The width-only shrink takes 380 um2 from the central band too, and a
       4.61 um height cut gives a smaller top (170,467 against 171,133 um2)
       nearer the 6:1 strip (5.95 against 5.66).
     - medium
     - The section's reasons are corrected. The height cut was placed
       (HPWL 200,830 against 202,360 um, same largest legalizing move) and
       adopted: 190.512 by 149.040 um, top 1,007.100 by 169.290 um.
     - closed: run RH2 (the height cut to GDS). Its detailed route took
       75 minutes on 12 threads against P16's 43 at the width cut, most of
       it on M2; the global route of release 2.0's partition takes less of
       M2 and M3 from then on (specification, section Release 2.0, Run
       time)
   * - V7
     - The power saving was not given a figure; the delay cells on scan
       links take only 0.33 mW of the partition's 59.53 mW.
     - medium
     - The section gives the expected saving by group from release 1.1's
       breakdown, to be measured in the same window.
     - power_groups.py on run R10's databases
       (runs/reports/power_groups_vbe_*_r10.txt)
   * - V8
     - The top's channels were misdescribed: the 10 um channels lie between
       partitions 0 and 1 and between 2 and 3, and the centre region holds
       its own 12 um bands beside the SRAM pairs.
     - low
     - Corrected in the section.
     - none needed, text only
   * - V9
     - Figures disagreed: 74 + 10 + 1 lockup is 85 (the text said lockups),
       the worst link is -51.9 ps (the text named the -51.6 ps one), and
       the tree-stage counts are from release 1.1's placement.
     - low
     - Corrected in the section; the final counts come from release 2.0's
       final databases.
     - cell_classes.tcl on run R10's final databases (the top: 323
       scan-link cells, 23 of them lockups)
   * - V10
     - The section gave no run-time budget.
     - low
     - Section Run time added.
     - the specification's Run time section gives the measured times of
       T29 and R10
