T9, T10 and T11: the top's ECO stage again on T7, a second and a third round
============================================================================

Flow code: commit c8e1e9b for T9 and T10, 63c4249 for T11's tries. 8
threads.

T9: first round with the flow's list of cells not to use
--------------------------------------------------------

The top's ECO stage ran again on T7's final database after the fix of
run T8 (the flow's list of cells not to use set, delay cells barred from
the slew and setup repairs), against P11's views, 8 threads::

    eco: clock net clknet_4_12__leaf_gen_lane\[2\].u_gather.hold_clk, 7 loads, 74.2 ps at the slow corner, buffered at (553.6, 77.7)
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.             (now BUFx2, where T8 had HB1xp67)
    [INFO RSZ-0051] Resized 137 instances: 4 up, 0 up match, 0 down, 133 VT
    [INFO RSZ-0043] Swapped pins on 4 instances.
    [INFO RSZ-0049] Cloned 1 instances.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    worst slack max 5.0                                        (estimate)
    worst slack min 4.5                                        (estimate)
    [INFO FLW-0930] eco: 43 nets to route again; 130 cells swapped in place keep their wires

Detailed route: 803, 22, 16 and 0 markers in four passes, 24.8 minutes,
23.6 GB peak; ``eco: 0 router markers``.

Sign-off (--record) was stopped after its slack and electrical checks had
failed, so that the second round could start; it wrote no figures::

    fail slew/func/SS: 1 pins over; worst wire6261/A 0.3274 ns (at most 0.32)
    fail setup/func/SS: -0.007411 ns (at least 0), gen_lane[2].u_gather.write_ptr[2]$_SDFFE_PN0P_/QN to u_out1.u_macro/addr_in[3]; 5 of 20198 endpoints miss, by 0.02413 ns in all

Flat timing on T9 with P11 (make flat-timing) gave setup -8.0 ps (SS, TNS
-27.1 ps) and passed the rest: hold +8.8 ps (SS) and +1.1 ps (FF) in func,
+25.7 and +4.1 ps in shift, skew 89.1 ps (SS) and 64.9 ps (FF).

The round's repairs time every net that they change without parasitics:
the estimate of +5.0 ps came out at -7.4 ps on the SRAM address inputs
after routing, and the slew repeater ``wire13537`` now drives
``wire6261`` 2% over the limit where the estimate saw the slew within its
5% margin. Both misses sit inside the margins of a second round that times
them on the first round's own extraction. The stage therefore gained a
second round (``make top-eco2``), which starts from the first round's
final database and its SPEF, with the same settings.

T10: second round on T9's routed database
-----------------------------------------

``make top-eco2`` started from T9's final database and its SPEF, with the
same settings::

    worst slack max -7.4                                       (T9's extraction)
    worst slack min 4.1
    [INFO FLW-0934] eco: 0 clock nets buffered for slew
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.              (wire13544, BUFx2, on wire6261's input net)
    [INFO RSZ-0051] Resized 5 instances: 3 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0043] Swapped pins on 3 instances.
    [INFO RSZ-0049] Cloned 2 instances.
    [INFO RSZ-0033] No hold violations found.
    worst slack max 6.2                                        (estimate)
    [INFO FLW-0930] eco: 28 nets to route again; 1 cells swapped in place keep their wires

Detailed route: 129, 3 and 0 markers in three passes, 26 minutes, 23.8 GB
peak; ``eco: 0 router markers``.

Sign-off (--record) passed electrical (T9's slew pin now within the
limit) and missed setup again on the same path, by less::

    fail setup/func/SS: -0.002734 ns (at least 0), gen_lane[2].u_gather.write_ptr[2]$_SDFFE_PN0P_/QN to u_out1.u_macro/addr_in[1]; 2 of 20198 endpoints miss, by 0.00522 ns in all

Flat timing on T10 with P11: setup -3.4 ps (SS, TNS -6.5 ps) on the same
inputs; hold +8.8 ps (SS) and +1.1 ps (FF) in func, +25.7 and +4.1 ps in
shift; skew 89.1 ps (SS) and 64.9 ps (FF) over 50,226 registers.

Again the estimate on the nets that the round resized (three cells sized
up on this path) was about 9 ps better than the route gave. A third round
(``make top-eco3``) takes a setup margin of 12 ps.

T11: third round, stopped in its setup repair
---------------------------------------------

``make top-eco3`` starts from T10's final database and its SPEF with a
setup margin of 12 ps. Three tries stopped in the setup repair with the
same error, before anything was routed::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4506/Y' and net 'net4505' at grid (596505, 66405): found route to 1 pins, expected 43
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tx.read_ptr\[18\]$_SDFFE_PN0P_/QN' and net '_09230_' at grid (513285, 69255): found route to 1 pins, expected 2

The first try stopped in rebuffering. The second, with buffering and
cloning off (``-skip_buffering -skip_gate_cloning``), had reached +6.6 ps
on its estimate with 8 resized cells and one pin swap when it stopped on a
net that it did not change. A third try asked for a fresh global route of
every net before the incremental one, but that step did not run (no
global-route line in its log) and the try stopped the same way; its code
was taken out again. A scratch session of the edit step with the full
global route forced showed why it cannot help: on the routed database the
global router routes no net at all (``Maximum degree: 1``, ``Total
wirelength: 0 um``), since every net already has detailed wires, and the
setup repair then stopped on the same net ``_09230_``. The resizer builds
a changed net's tree from the global routes kept in the database, and
after two ECO rounds some nets' routes no longer reach all their pins. The
round is kept in ``top.mk``, outside the default path, with this reason.
T10 is therefore the top's final database of this pass.

T10's whole sign-off run
------------------------

``signoff run signoff/vbe_top.toml -j 8 --record`` on T10: SIGNOFF FAIL,
28 passed, failed: slack (the row for the miss went into
``signoff/pending`` after the run had started). Repeated with the row in
place (--record): SIGNOFF OPEN, 28 passed, open: slack, with the same
figures; its lines are in runs/reports/signoff_vbe_top.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
     - T10
   * - Setup WNS, func, SS
     - -31.6 ps, 71 endpoints, TNS -1.09 ns
     - -2.7 ps, 2 of 20,198 endpoints, TNS -5.2 ps (u_out1 addr_in[1], addr_in[3])
   * - Hold WNS, func and shift, SS / TT / FF
     - -15.6 / -11.5 / -11.3 ps
     - +9.0 / +6.4 / +1.9 ps (FF: s_axis_tdata[25] to u_rx.in_data[25])
   * - Clock slew at TT (limit 60 ps)
     - 70.1 ps on 7 pins
     - 48.4 ps, 0 of 9,555 over
   * - Port skew, core_clk / hclk, SS
     - 41.4 ps / .
     - 41.1 ps (limit 42.1) / 24.6 ps (limit 125)
   * - Data slew, worst pin (limit 0.32 ns)
     - pass
     - 0.302 ns at SS, 0 over
   * - Static IR, VDD / VSS (limit 1.8%)
     - 0.884% / 0.694%
     - 0.884% / 0.694% (clock_spine4_6)
   * - Power, workload at TT
     - 268.54 mW
     - 268.6 mW
   * - DRC, LVS, routing, levels
     - pass
     - pass (deck on 364 of 1,818 windows); levels reads P11's PASS

Own checks on T10 with P11 inside: make flat-timing (setup -3.4 ps SS,
the rest passes, see runs/reports/flat_timing.txt), make scan-shift
LEVEL=vbe_top (11 chains pass), make layout-targets (SLVT 7.1% top, 15.3%
block; utilization 51.71%; widest channel 12.0 um), make ir-flat (VDD
1.359%, VSS 1.054% at 1.25 x virus power, 0 of 10 rails over 3%; map
runs/ir/flat_t10.png) and make handoff (43 passed).
