P10 and P11: partition ECO on P8's routed database, SIGNOFF PASS
=================================================================

Flow code: P10 ran the ECO scripts of commit c8e1e9b without its list of
cells not to use (the state before run T8's finding); P11 ran commit
c8e1e9b. Build folder under /var/cache, 8 threads.

The ECO stage of run P9 ran again on P8's final database with one change
in its route step, and its result passed the whole sign-off run: vbe_part
is SIGNOFF PASS (28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record). Both sign-off runs below used 8 threads.

Cause of the router markers of P7 and P9
----------------------------------------

P9's router reported about 800 Metal Spacing markers on P8's routed
database even with no edit, which no pass removed. Each one named a net of
the clock tree and VDD or VSS on M1 or M2, for example::

    violation type: Metal Spacing
        srcs: net:g_vbox\[0\].u_vbox/u_in_fifo/g_entry\[2\].entry_clk net:VDD
        bbox = (16.7580, 73.7190) - (16.7940, 73.7370) on Layer M1

The gap in each box is 18 nm, the normal M1 spacing, beside a rail. A query
of the database found 256 nets with a non-default rule (CTS_NDR_0 and
others), which the tree builder gives its nets: double spacing. Read back
from a routed database, the router measures that rule against the pin and
via shapes on those nets that the first route laid at the normal spacing.
The route step (flow/common/eco_route.tcl) now takes the rule off every net
before it routes, and so judges every net, the ECO's clock nets included,
at the normal rules; sign-off's DRC judges the layout as before. With the
markers gone, the router's later passes work only where the ECO's own
wires left markers, so the stage now allows up to eight passes.

Edits (the same as P9's, chosen on P8's extraction at SS, TT and FF)
--------------------------------------------------------------------

::

    worst slack max 22.0                      (ps, SS)
    worst slack min -1.0                      (ps, FF)
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.          (place3204's 86 loads, 5% slew margin)
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1 hold buffers.               (the FF scan link, 4 ps margin)
    eco: clock net clknet_2_0_0_g_vbox\[2\].u_vbox\/fetch_clk\[2\], 8 loads, 73.6 ps at the slow corner, buffered at (118.5, 7.8)
    [INFO FLW-0933] eco: 8 SRAM clock buffers moved off the outer rows
    [INFO FLW-0930] eco: 16 nets to route again
    [INFO FLW-0936] eco: non-default rule taken off 256 nets before detailed route

Detailed route (one session, 8 threads, 13 minutes, 19.2 GB peak)::

    [INFO DRT-0199]   Number of violations = 114.      (pass 0, the whole partition)
    [INFO DRT-0199]   Number of violations = 5.        (pass 1)
    [INFO DRT-0199]   Number of violations = 0.        (pass 2)
    [INFO FLW-0935] eco: 0 router markers, 0 of them on the 16 nets routed again

No DRT-1231 stopped it. The final report and the GDS were then written
from the ECO's database (FLOW_VARIANT eco), and the partition's views from
it, one corner a session (mean register insertion 278.29, 210.52 and
171.52 ps at SS, TT and FF, against 278.66, 210.76 and 171.70 ps before;
the abstract is unchanged).

Sign-off
--------

The first whole run (--record) found the four items of P8 passing and
failed only on the four pending rows that no longer had a miss under them
("nothing fails under the pending row vbe_part:... : remove the row").
The rows were taken out and the run repeated (--record), SIGNOFF PASS,
28 passed (its lines differ from P11's, in runs/reports/signoff_vbe_part.txt,
only in the order and times of the checks and in the cell area, 8037
against 8036.9 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - P10
   * - Setup WNS, func, SS
     - +22.0 ps
     - +23.5 ps
   * - Hold WNS, func and shift, SS / TT / FF
     - +13.0 / +6.4 / -1.0 ps
     - +9.2 / +3.4 / +2.2 ps (op[0][610] QN to u_sched_fifo storage[109] SI in g_vbox[0])
   * - Data slew, worst pin (limit 0.32 ns)
     - 0.331 ns, 20 pins over at SS
     - 0.2947 ns at SS, 0 over
   * - Clock slew at TT (limit 60 ps)
     - 69.5 ps on 7 pins
     - 43.5 ps, 0 of 10,336 pins over
   * - Port skew, SS (limit 42.1 ps)
     - 25.8 ps
     - 22.0 ps
   * - Static IR, VDD / VSS (limit 0.6%)
     - 0.851% / 0.382%
     - 0.394% (clkbuf_sram_10) / 0.330% (clkbuf_sram_0)
   * - Power, workload at TT
     - 59.5 mW
     - 59.53 mW
   * - DRC, LVS, routing
     - pass
     - pass (deck on 64 of 320 windows, as every partition run)

Hold after routing is 1.8 ps under the ECO's 4 ps margin at the fast
corner, on a scan link that the ECO did not touch. Flat timing reads hold
inside a partition a few ps worse than the partition alone (run T7 with
P8: -4.0 ps in u_part1 against -1.0 ps alone), which make flat-timing
judges on the top's run.

P11: the same stage with the flow's list of cells not to use
------------------------------------------------------------

Run T8 found that the ECO session had not set the flow's list of cells not
to use, and that its slew repair took delay cells (see the T8 record). The
stage now sets the list and bars the delay cells from the slew and setup
repairs. On the partition this changed one choice: the slew repeater on
place3204's loads is a BUFx16f where P10 had a BUFx24 (a scratch session
of the edit step gave the same 16 nets and the same cells otherwise). The
stage ran again from P8's final database (8 threads): 113, 5 and 0 router
markers in three passes, ``eco: 0 router markers``; the views came out as
P10's (278.29, 210.52 and 171.52 ps of mean register insertion, the
abstract unchanged). P11's whole sign-off run (-j 6, --record) gave
SIGNOFF PASS with P10's figures to the digit: setup +23.5 ps (SS), hold
+9.2 / +3.4 / +2.2 ps (SS / TT / FF), clock slew 43.5 ps, port skew
22.0 ps, worst data slew 0.2947 ns, IR 0.394% VDD and 0.330% VSS, power
59.53 mW. Its lines are in runs/reports/signoff_vbe_part.txt. The scan
shift bench (make scan-shift) passes both chains of P11's netlist.

IR maps of P11 (scripts/ir_map.py on the sign-off run's voltage files):
``ir/vbe_part_vdd_p11.png`` (worst 2.76 mV, 0.394%) and
``ir/vbe_part_vss_p11.png`` (2.31 mV, 0.330%), against P8's
``ir/vbe_part_vdd_p8.png`` and ``ir/vbe_part_vss_p8.png`` (0.851% and
0.382%). The hot spot of P8 at ``clkbuf_sram_11`` on the north edge is
gone; the worst VDD point is now ``clkbuf_sram_10`` at (146.7, 137.4) um,
15 um inside the core.
