P6: partition, second pass with the P5 fixes
============================================

The partition was rebuilt from synthesis with the fixes that P5 called for
(commit 6d6a4b0 less the later ECO stage; 8 threads): its own clock buffer
for each SRAM, stronger constant drivers after the floorplan, M5 straps
2.7 um apart, a hold margin of 10 ps, and the partition's bench with all
twelve runs. Detailed routing took 51 minutes and ended clean. The whole
sign-off run followed.

From the flow's logs and the sign-off report::

    [INFO RSZ-0032] Inserted 6655 hold buffers.          (clock tree stage)
    [INFO RSZ-0032] Inserted 362 hold buffers.           (global route stage)
    Total          2744142        456127  16.62%   0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    drop/VDD   0.37257 % (at most 0.6), 2.61 mV at clkbuf_sram_9
    mutants    100 %, 30 of 30 caught; control 90 %, 18 of 20

Every check that failed in P5 passed, except two. Slew on the constant
nets is unchanged (131 pins at the slow corner, 0.53 ns against 0.32): the
floorplan hook ran before the flow inserts its tie cells, so it upsized
three other drivers and missed these. And one port register, the end of a
scan chain beside an SRAM, is clocked 43.1 ps before the mean of the port
registers, 1 ps over the 5% of the period that sign-off allows. An ECO
stage on this routed database was written for both and stopped in detailed
routing (run P7), so both stay in signoff/pending.

The drop halved with the M5 straps at 2.7 um, and its worst point moved to
an SRAM clock buffer (``ir/vbe_part_vdd_after.png``). The router spent 4
more minutes than in P5 on the denser via stacks. The hold margin of 10 ps
cost 1,923 more hold buffers than P5, and fast-corner hold is now +5.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - P5
     - P6
   * - Setup WNS, slow (ps)
     - +22.6
     - +27.5
   * - Hold WNS, fast (ps)
     - -1.2
     - +5.5
   * - Hold buffers
     - 5,094
     - 7,017
   * - Clock slew at typical (ps)
     - 68.5
     - 54.9
   * - Core clock latency and skew, slow (ps)
     - 320, 65
     - 333, 60
   * - Static IR drop, VDD / VSS
     - 0.739% / 0.703%
     - 0.373% / 0.322%
   * - Power at the workload (mW)
     - 95.0
     - 95.4
   * - Standard-cell area (um2)
     - 8,061
     - 8,205
   * - Mutants caught, all / control
     - 63% / 65%
     - 100% / 90%
