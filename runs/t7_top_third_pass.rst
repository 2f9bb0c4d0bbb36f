T7: top routed on the balanced trunk with the spacing-only rule, whole sign-off run
===================================================================================

T7 rebuilt the top from the tree stage (6 threads) against partition run
P8's views, now written with the mean register insertion midway between
early and late (278.66 ps at SS, 171.70 ps at FF; run T6 found the late
insertion off), then ran global and detailed route (8 threads) and the
final stage. The balance loop passed with 12 pad buffers on a target of
532.0 ps (SS) and 348.9 ps (FF), 18.7 and 11.0 ps earlier than T6's::

    clock_balance round 6: target slow 532.0 ps, fast 348.9 ps, hclk slow 465.1 ps, fast 305.3 ps, 0 taps moved
    [INFO FLW-0935] Clock balance: 12 pad buffers ahead of early taps.
    [INFO FLW-0935] post_cts: 5806 hold buffers: 0 to SRAM inputs, 5445 to scan inputs, 0 to link-stage flops, 361 other; 55 other new cells
    Total          7401347        609271            8.23%             0 /  0 /  0
    [INFO RSZ-0038] Inserted 655 buffers in 464 nets.     (global route stage, slew margin 40%)
    [INFO RSZ-0032] Inserted 377 hold buffers.            (global route stage)
    final | ... |    0.525 | ...                          (setup WNS after repair at global route, ps)

With the trunk and spine rule doubling the spacing alone, the detailed
route converged, where T4's, at double width as well, stalled at 199
markers: 11,875, 1,182, 644, 3, 1, 1 and 0 violations in seven passes,
78 minutes and 26.2 GB at 8 threads. T4's 235 ``Rect Only`` markers are
gone. The top was built from the partition flow's own views, by content,
and its final GDS merges P8's.

The first flat timing of a routed top with this distribution (``make
flat-timing``, both netlists with their extracted SPEF) gives core_clk skew
93.5 ps at SS and 67.6 ps at FF over 50,226 registers, against 100 ps (T3:
194 and 158 ps)::

      level       count earliest   latest     mean          (SS, midway between early and late)
      top          8882    442.8    530.1    488.7
      u_part0     10336    462.9    534.6    507.5
      u_part1     10336    464.6    536.3    509.2
      u_part2     10336    457.8    529.5    502.3
      u_part3     10336    448.1    519.8    492.6

Every arrival came 30 to 45 ps earlier than the tree stage's placement
estimate, the partitions' means now differ by up to 16.6 ps, and the
top's registers sit 14 ps before the partitions' mean; the spread inside
a partition (72 ps) takes most of the budget. The staging SRAMs are
clocked 127 ps (u_out0, u_out1) and 77 ps (u_in0, u_in1) before the mean
register arrival at SS, against 90 ps planned.

The whole sign-off run is recorded below with its own figures. Its misses,
each in signoff/pending:

- Setup -31.6 ps at SS on 71 write inputs of u_out1 (TNS -1.09 ns), from
  gen_lane[3].u_gather's write pointer: u_out1 is clocked 37 ps earlier
  than planned, and its input paths lose that from their setup room.
  A later spine stage for its tap, by ECO on the routed top, is the fix.
- Hold -15.6 ps (SS), -11.5 ps (TT), -11.3 ps (FF) on one scan link,
  gen_lane[3].u_dist.next_index[1] QN to word_entries[374] SI, in both
  modes.
- Clock slew 70.1 ps at typical on 7 of 9,555 register clock pins of one
  leaf of the gated u_gather tree (gen_lane[2]).

What passed that T3 missed: port skew, hclk slew, the routing and slew
repair of long wires (electrical), equivalence and RTL (the partition scan
chains wired in the RTL), macros (built from the partition's own views),
and static IR, 0.88% on VDD and 0.69% on VSS at the workload power
(268.5 mW for the whole block, the four partitions at P8's 59.53 mW each),
against 1.8% (T3: 6.32% and 6.01%). No top ECO was run this pass: on a
routed database the router sweeps the whole die each pass (run P9), about
25 minutes a pass here.

The whole sign-off run (``signoff run signoff/vbe_top.toml --record``)
gave SIGNOFF OPEN, 26 passed, with slack and clocks open as above and
levels open because the partition's own run is OPEN::

    OPEN  slack        35 of 42 items passed
            fail setup/func/SS: -0.031567 ns (at least 0), gen_lane[3].u_gather.write_ptr[0]$_SDFFE_PN0P_/QN to u_out1.u_macro/wd_in[31]; 71 of 20198 endpoints miss, by 1.091 ns in all
            fail hold/func/FF: -0.011272 ns (at least 0), gen_lane[3].u_dist.next_index[1]$_DFFE_PP_/QN to gen_lane[3].u_dist.word_entries[374]$_DFF_P_/SI; 1 of 20204 endpoints miss
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 70.125 ps (at most 60), gen_lane[2].u_gather.write_data[148]$_DFF_P_/CLK; 7 of 9555 pins over
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 364 of the die's 1818 windows; --seed draws others
    SIGNOFF OPEN vbe_top (not signed off): 26 passed; open: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The full output is ``reports/signoff_vbe_top.txt``. Own checks on T7 with
P8 inside: flat timing as above (``reports/flat_timing.txt``), flat IR at
1.25 times the virus power 1.930% on VDD and 1.119% on VSS against 3%
(``reports/ir_flat.txt``, map ``ir/flat_t7.png``; 8.37% and 7.92% on the
P6 and T3 maps), layout targets pass (SLVT 6.8% at the top, 15.2% for the
block; widest channel 12.0 um), all 11 scan chains shift a pattern
through, and the hand-off views of P8 and T7 read back with 43 checks
passed (``reports/handoff_check.txt``). The top's IR maps after the grid
redesign are ``ir/vbe_top_vdd_after.png`` and ``ir/vbe_top_vss_after.png``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - T3
     - T7
   * - Setup WNS, slow (ps)
     - -7.6 (1 endpoint)
     - -31.6 (71 SRAM write inputs)
   * - Hold WNS, slow / fast (ps)
     - -10.5 / -18.8 (251 SRAM write inputs)
     - -15.6 / -11.3 (1 scan link)
   * - Flat core_clk skew, slow / fast (ps, make flat-timing)
     - 194 / 158
     - 93.5 / 67.6
   * - Port skew (limit 42.1 ps)
     - 59.4 ps (over)
     - 41.4 ps
   * - Clock slew at typical
     - 190 ps on 15 hclk pins
     - 70.1 ps on 7 core_clk pins
   * - Static IR, VDD / VSS
     - 6.32% / 6.01%
     - 0.884% / 0.694%
   * - Flat IR at 1.25 x virus, VDD / VSS (make ir-flat)
     - 8.37% / 7.92% (P6 maps)
     - 1.930% / 1.119%
   * - Power, whole block (mW)
     - 411.3 (Liberty SRAM power)
     - 268.5 (SRAMs at the specification's figures)
   * - Hold buffers
     - 11,861
     - 5,806 at the tree, 377 at global route
   * - Die area (um2, goal at most 177,000)
     - 176,186
     - 175,115
   * - Detailed route
     - 0 violations
     - 0 violations, 78 min, 26.2 GB
