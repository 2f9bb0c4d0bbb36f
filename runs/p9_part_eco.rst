P9: partition ECO on P8's routed database, stopped in its own route check
=========================================================================

The ECO stage was rewritten for the four misses of P8 and run on P8's final
database (8 threads), with the final report's SPEF read at the slow,
typical and fast corners. Every edit is chosen on the extracted parasitics:
a net that an edit changes loses its parasitics (EST-0027), and mixing a
placement estimate with the SPEF stops the tool (EST-0104). Three first
tries did not go on: the estimate stopped with EST-0104; a slew check taken
after the SRAM buffers had moved read the changed nets without parasitics
and buffered a branch of the core tree (clknet_2_1_0_core_clk_regs, which
would have moved the registers of ten subtrees) and moved a port register;
and the router, given the layer range as flags, stopped on DRT-0509 (the
range now comes from the platform's global route settings). The edits of
the run that went on::

    worst slack max 22.0                      (ps, SS, P8's extraction)
    worst slack min -1.0                      (ps, FF)
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.          (place3204's 86 loads, 5% slew margin)
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1 hold buffers.               (the FF scan link, 4 ps margin)
    eco: clock net clknet_2_0_0_g_vbox\[2\].u_vbox\/fetch_clk\[2\], 8 loads, 73.6 ps at the slow corner, buffered at (118.5, 7.8)
    [INFO FLW-0933] eco: 8 SRAM clock buffers moved off the outer rows    (y 150.4-152.0 to 137.0-137.6 um)
    [INFO FLW-0930] eco: 16 nets to route again

The detailed route then ran in a session of its own from the edited
database. On a routed database the router sweeps the whole partition each
pass, about ten minutes and 20 GB, and reports markers that no pass
removes::

    [INFO DRT-0199]   Number of violations = 921.     (pass 0)
    Metal Spacing      315    490      4 ...          (M1, M2, M3)
    [INFO DRT-0199]   Number of violations = 809.     (pass 1)
    Metal Spacing      315    489      1      0

A pass with no edit at all on P8's final database (fillers removed, global
route started and ended incrementally, one pass) gave the same 804 M1 and
M2 spacing markers; that database passed sign-off's routing and DRC checks
in run P8, so the markers come from the router's view of a routed database,
and their cause was not found. An earlier try with 64 passes stopped in the
third on DRT-1231 at a pin that the ECO had not touched
(``g_queue[1].u_queue/u_fifo/storage[170]$_DFF_P_/D``), as in P7; the
retry now reads the pin's name from the log, since the error's own message
is its code alone. The stage therefore runs two passes and checks the
router's report for markers on its own nets and cells. That check failed,
as it is meant to on such a result::

    eco: router marker on the ECO's own wiring:   srcs: net:clknet_2_3_0_core_clk_regs net:net304
    eco: router marker on the ECO's own wiring:   srcs: net:clknet_sram_6
    [INFO FLW-0935] eco: 809 router markers, 5 of them on the 16 nets routed again
    Error: eco_route.tcl, 91 eco: 5 router markers on nets that the ECO routed

(The same parser, given P8's own fifth-pass report and one of its nets as
changed, counted that net's one marker.) No database was written, so the
partition stays as P8, with its four misses in signoff/pending, and the
top (run T7) was finished against P8's views. The stage stays outside the
default path. The next attempt needs more passes on the ECO's own nets
without the whole-partition sweep, for example a route of the changed nets
alone in a copy of the database in which every other net is held as
special wiring, spliced back afterwards.

A second try of the route step with four passes (the edited database
unchanged) repeated the first two passes exactly (921 and 809 markers),
then stopped in the third on the same DRT-1231 pin. The retry worked as
written::

    [ERROR DRT-1231] Pin g_queue\[1\].u_queue/u_fifo/storage\[170\]$_DFF_P_/D does not have access point
    [WARNING FLW-0932] eco: g_queue\[1\].u_queue/u_fifo/storage\[170\]$_DFF_P_/D had no access point, its instance's nets are routed again

but the router then starts again from its first pass, about 12 minutes a
pass, and the try was stopped after 38 minutes so that the session could
end with its records. The third pass is therefore where the ECO route
must go next, with the nets of that instance routed again from the start.

