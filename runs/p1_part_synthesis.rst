P1: partition synthesis settings
================================

The first full-size synthesis of ``vbe_part`` (MAX_WINDOW 15, ASAP7 LVT, RVT
and SLVT, slow corner) was tried three ways, each judged by the slack that
OpenSTA gives on the synthesized netlist and later after placement.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - SLVT
     - Slack at synthesis (ps)
   * - hierarchical, ``SYNTH_ARGS = -noabc``, empty adder map
     - 57,700
     - 34%
     - +81
   * - hierarchical, ABC speed script
     - 59,300
     - 33%
     - +41
   * - flat, ``-noabc``
     - 54,400
     - 14%
     - +51

Flat synthesis looked cheaper, but after placement on the current RTL the
flat netlist gave -61.5 ps WNS and -816 ps TNS, where the hierarchical one
gave +11.5 ps, so the flow keeps the hierarchy with ``-noabc``.

The counts are well above the plan's 22,000 cells. Per module the twelve
normalizers (about 1,250 cells each) and the flop FIFOs dominated, and
ASAP7 has no enable flop, so every enabled storage flop came with a mux. The
FIFO storage was then given one clock gate per entry, which brought the
partition to 48,875 cells (6,741 um2, 10,524 flops, 124 clock gates) at
commit a0444a9. SLVT after placement is 18.0% of the cells.

Not checked here: any timing with wires. That is P2.
