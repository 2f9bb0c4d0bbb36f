T3: top, first full pass to GDS
===============================

The top was taken from synthesis to GDS by ``make top-route top-final``
(commits 6d6a4b0 to ca6fdf6, 8 threads) against the routed partition views
of run P5, and merged with the partition GDS of run P6. The whole
``signoff run signoff/vbe_top.toml`` followed, and our own flat timing,
skew, layout-target and scan shift checks.

Clock tree
----------

The tree builder put the four partition clock pins on one macro tree with
the 133 clock gates, and with the partitions' insertion delay it added
3,527 delay buffers. So the partition pins come off the clock net before
the tree, as the SRAMs' do, and get a branch of their own: BUFx12 every
100 um along the north channel. Delay buffers then bring the top's mean
register arrival level with the partitions' registers, at their pin's
arrival plus the view's clock tree path::

    clock_balance balanced, slow: top registers 552.3 ps, view insertion 277.6 ps,
      u_part0/core_clk at 275.4 (offset -0.7), u_part1/core_clk at 285.1 (offset -10.4), ...
    clock_balance balanced, fast: top registers 333.5 ps, view insertion 180.9 ps,
      u_part0/core_clk at 179.9 (offset -27.4), ...

The first try stopped in hold repair at the tool's limit of 20% new
buffers::

    [INFO RSZ-0032] Inserted 8464 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A session of our own on the tree showed why. The top's own registers
spread from 327 to 380 ps (5th to 95th percentile) at the fast corner, but
the link stages and lane registers at the strip's two ends arrive up to
474 ps, through a 300 um leaf wire with a repeater on the clock net. A
second tree with buffers every 80 um and clusters of 40 um at most changed
nothing (ends at 477 ps). The hold limit was raised to 50% of the
instances, and the long leaves stay: they set the flat skew below.

Routing
-------

Global routing ended with no overflow (8.2% of the resources) after 1,019
more hold buffers. Detailed routing took 55 minutes at 20 GB and ended
with no violations.

Sign-off and own checks
-----------------------

::

    slack       setup/func/SS -7.6 ps, 1 endpoint; hold/func/SS -10.5 ps, 4 endpoints
                hold/func/FF -18.8 ps, 251 endpoints (u_out1.u_macro/wd_in)
                removal/shift/FF -24.6 ps, core_rst_n to u_core_reset.stages[1]
    clocks      port_skew 59.4 ps (at most 42.1), 160 of 381 port registers over
                slew/func/TT 189.8 ps (at most 60) on 15 hclk register pins
    ir          drop/VDD 5.34 % (at most 1.8), 37.4 mV at gen_lane[3].u_dist (562.2, 95.9)
                (whole run, with the partitions' 95.4 mW each: 6.32 %, 44.3 mV at u_part2)
    electrical  slew/func/SS 6 pins over, worst wire882/A 0.362 ns
    structure   19 unread inputs not listed
    crossings   918 crossings with no [[crossing]] entry
    equiv, rtl  8 partition scan inputs differ (stitched in layout)
    macros      the partition's LEF differs in 12 obstruction layers from the P5 LEF

    flat setup func slow: WNS -7.6 ps
    flat hold func fast: WNS -18.8 ps (the staging SRAM u_out1's write inputs)
    flat skew func slow: core_clk skew 193.8 ps over 50358 registers (limit 100)
    chain 0 to 10: 192 pattern bits seen after each chain (11 passed, 0 failed)

After the whole run, the crossings got their entries (the configuration
handshake as a synchroniser with qualified data both ways, the two resets,
and the scan inputs), and the 19 unread AHB inputs got ``[[allow]]``
entries with their reasons. ``signoff run --only crossings,structure`` then
passed both: 918 crossings listed, 0 unlisted. An ``[[inserted]]`` entry for
the partitions' scan inputs was tried and refused, since it can name only
ports of the final netlist.

The whole run was then made again from the start, with the partition's own
run in place, and ended ``SIGNOFF OPEN vbe_top``: 19 checks passed,
DRC and LVS among them, and the figures went into runs/signoff.csv. With
the partitions' own power (411 mW in all) its IR drop is 6.32%, worst where
a partition's current enters the top's grid.

Every other miss is in signoff/pending with its figure. The causes are read but
not yet fixed. The IR drop is local (``ir/vbe_top_vdd_before.png``): the
median pin drops 2.7 mV (0.39%), and the 405 VDD pins over 1.8% sit in
short row stubs that start at x = 561.4 um beside the staggered staging
SRAMs, whose rails meet no M5 strap within reach (the worst pin, at 562.2,
95.9 um, is the first cell after the row's end cap). The next pass must
strap those stubs or cut the rows there. The skew and the port skew come from the long leaves at
the strip's ends. The fast-corner hold misses at the SRAM inputs come from
the step from estimated to extracted wires (the flow kept 5 ps of margin).
The top was built against the P5 views to start its tree before the P6
partition was routed, which sign-off shows as the LEF difference.

.. list-table::
   :header-rows: 1

   * - Figure
     - T2 (placed)
     - T3 (routed, sign-off)
   * - Setup WNS, slow (ps)
     - +8.5 (ideal clock)
     - -7.6
   * - Hold WNS, slow / fast (ps)
     - .
     - -10.5 / -18.8
   * - Hold buffers
     - .
     - 11,861
   * - Router violations
     - .
     - 0
   * - Core clock skew, top own / flat (ps)
     - .
     - 194 / 194
   * - Static IR drop, VDD / VSS
     - .
     - 5.34% / 5.79%
   * - SLVT share of the top's cells
     - 6.0%
     - 5.0%
