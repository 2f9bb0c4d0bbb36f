P5: partition, first full pass to GDS
=====================================

The flow's own stages took the partition from synthesis to GDS with
``make part-final`` (8 threads, commit 860a6fd): the SRAM clock pins came
off the clock net before the tree and went onto the nearest ungated leaf of
the register tree after it, and the tree was built of BUFx12 with its wires
estimated on M5. Detailed routing took 47 minutes and ended with no
violations. The whole ``signoff run signoff/vbe_part.toml`` followed.

From the flow's logs::

    [INFO RSZ-0032] Inserted 4605 hold buffers.          (clock tree stage)
    [INFO RSZ-0032] Inserted 489 hold buffers.           (global route stage)
    Total          2828102        452301  15.99%   0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Sign-off passed placement, macros, grid, routing, antenna, equivalence,
RTL against netlist, crossings, gate-level simulation, DRC, LVS, corners,
parasitics, sdc, constrained and exceptions. It found these misses::

    mutants     63.3 % (at least 85), 19 of 30 caught; control 65 % (at least 70)
    structure   2 unread inputs not listed: pix_in_data[23], test_mode
    ir          0.739 % (at most 0.6), 5.17 mV at g_vbox[1].u_vbox/hold5823
                0.703 % on VSS, 4.92 mV at g_vbox[2].u_vbox/u_sums/u_macro
    slack       hold/func/FF -0.0012 ns, one scan path (QN to SI)
    clocks      slew/func/TT 68.5 ps (at most 60), 12 of 10369 pins over
    electrical  slew/func/SS 131 pins over, worst 0.541 ns (at most 0.32)

Causes and fixes, all in the next run (P6):

- Mutants. The partition's bench ran only ``test=workload``, so mutants in
  control logic that the other eleven runs exercise went uncaught. The
  partition's bench now runs all twelve; power still comes from the workload.
- Unread inputs. The top clamps the horizontal radius to at most 7 before
  the link, so bit 23 is always 0. The partition has no test bypass, so
  ``test_mode`` is unread. Both are listed under ``[[allow]]`` with that
  reason.
- IR drop. The map (``ir/vbe_part_vdd_before.png``) has its worst points
  in the row strips between SRAMs at the top and bottom edges. The M5 straps
  stood 5.4 um apart, so the thin M1 and M2 rails carried current up to
  2.7 um to a via stack. They now stand 2.7 um apart. The SRAMs' Liberty
  gives 3.34 mW for each 256x64 and 6.53 mW for each 128x64, more than the
  specification's 1.5 and 1.0 mW, so this drop is an upper bound of the
  drop that the specification asks for (macros 59.7 of the 95.0 mW).
- Clock slew. Each SRAM clock pin is 25 fF, as much as a leaf's registers
  together, and two of them sat on one leaf. Each SRAM now gets a BUFx12 of
  its own, driven from the leaf buffer's parent net.
- Signal slew. Synthesis left one constant as a tie cell into an INVx1 that
  fans out to 43 pins in each horizontal stage's chroma normalizer.
  repair_design leaves a net alone whose driver sees a constant (it did
  nothing to these 131 pins when run by hand at global route). The floorplan
  hook now makes such drivers four times stronger. Run by hand, that cut the
  131 pins to 88 with one of the three inverters changed.
- Fast hold. The flow's hold margin rose from 6 to 10 ps.

Not judged by this run: flat timing (no routed top), the record row, and
the skew across the hierarchy.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4 (trial, stock tree)
     - P5
   * - Setup WNS, slow (ps)
     - +22.4 (own STA)
     - +22.6 (sign-off)
   * - Hold WNS, fast (ps)
     - not read
     - -1.2 (sign-off)
   * - Hold buffers
     - 6,827
     - 5,094
   * - Router violations
     - 0
     - 0
   * - Core clock latency, skew at slow (ps)
     - .
     - 320, 65
   * - Power at the workload (mW)
     - .
     - 95.0 (macros 59.7)
   * - Static IR drop, VDD / VSS
     - .
     - 0.739% / 0.703%
