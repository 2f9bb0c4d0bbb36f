===============================================================
P19, T27 and T28: release 2.0's chain ends and chain ports
===============================================================

What failed
===========

A ``make signoff`` run of commit c9aafa5 from a clean checkout, made
outside this machine, reached the sign-off of both release 2.0 levels. Its
sign-off failed three items that ``signoff/pending`` did not list (the lines
as that run's sign-off printed them; this project holds no other record of
that run)::

    vbe_top_r2:slack:setup/func/SS: -0.041776 ns (at least 0), gen_lane[3].u_dist.word_read_select[0]$_SDFFE_PN1P_/QN to gen_lane[3].u_dist.pix_in_data[10]$_DFFE_PP_/D; 3 of 20276 endpoints miss, by 0.07365 ns in all
    vbe_top_r2:equiv:registers: 1 of 9595 registers' next states differ from the synthesised netlist: u_cfg_sync.status_core_q[297]
    vbe_part_r2:electrical:port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]

The first stays open (``signoff/pending``). The other two come from
release 2.0's chain-order step (``flow/common/scan_order.tcl``; specification,
section Release 2.0, Chain order), which only release 2.0's flows run.

Cause of the register mismatch
==============================

The step cuts each chain's end off its old last flop and joins it to the
new last one. It found the pin to move by walking back from ``scan_out``
through buffers up to the first flop. A buffer on that walk can be a
repair buffer on the old last flop's QN whose output also feeds logic: the
walk went past it and moved its input, so that logic then read the new last
flop instead of its own.

T27 shows it. The top was placed on views of the placed partition (run
P19's ``make part2-place-views``; the top's tree stage does not complete on
those views, which is why this probe runs the step by itself). On the
placed top, ``scan_out[9]`` is reached from ``u_counters.in_count[59]``
through ``load_slew6304``, whose output also feeds ``_33328_``, and then
seven wire buffers. The step was run alone on that placed database in the
flow's session (``make run`` with the top's configuration), once as at
commit c9aafa5 and once as now, and the sign-off command's ``equiv`` check
(``signoff run ... --only equiv`` on a copy of ``signoff/vbe_top_r2.toml``
that points at each database) read::

    step as at c9aafa5:  FAIL  equiv  5 of 6 items passed, 57 s
        fail registers: 1 of 9587 registers' next states differ from the synthesised netlist: u_cfg_sync.status_core_q[135]
    step as now:         PASS  equiv  6 of 6 items passed, 30 s

``status_core_q[135]`` is the snapshot of ``in_count[1][27]``, which is
``u_counters.in_count[59]``. The run of c9aafa5 placed the top on the
routed partition's views, so a different flop ended the chain there, and
its snapshot bit, ``status_core_q[297]`` (``stall_count[2][29]``), failed
the same way. The placed
top before the step passes ``equiv`` (6 of 6, 53 s).

The step now moves the chain's end up through a buffer only while the net
below that buffer feeds the chain's end alone.

Cause of the partition's unbuffered port
========================================

The chains are stitched after global placement, after the flow's
``buffer_ports``, and ``scan_stitch.tcl`` joins each chain's first scan
input to the ``scan_in`` port's own net. A chain port had a buffer only
where repair had put one on a long wire. On P19's placed partition::

    scan_in[0]  wire4551 (BUFx6f), a repair buffer
    scan_in[1]  g_vbox[1].u_vbox/even_data_1[17] SI, no buffer
    scan_out[0] driven by a flop's QN, with a delay cell beside it
    scan_out[1] wire4549 (BUFx24), a repair buffer

After the tree, with the step as at c9aafa5, ``scan_in[1]`` met
``next_column[54]``'s scan input and ``scan_out[0]`` hung on
``next_column[55]``'s QN net beside a NAND2 and a NOR2. The resizer's
setup repair also removes buffers (its move list starts with UnbufferMove).

The step now gives each chain port a BUFx2 beside its pin, the only load of
an input port and the only driver of an output port, where the port does
not have one buffer alone already, and holds the port's own net
(dont_touch), which the resizer's UnbufferMove respects. A first version
held the buffer itself; the resizer then stopped at the partition's global
route with RSZ-3006 when it tried to buffer the net ahead of
``scan_out_0_buffer``, so the buffer stays free. On P19's tree database::

    [INFO FLW-0944] scan_order: 2 buffers added at chain ports; each chain port has one buffer, and its port net is held.
    scan_in[0]  wire4551 (BUFx6f)
    scan_in[1]  scan_in_1_buffer (BUFx2)
    scan_out[0] scan_out_0_buffer (BUFx2)
    scan_out[1] wire4549 (BUFx24)

A test of the step
==================

``make scan-order-test`` (``tests/scan_order``) runs the step on six scan
flops placed so that the walk changes their last flop, with a repair buffer
on the old last flop's QN that also feeds an inverter, and an unbuffered
``scan_in``. It checks that every input of a cell that is not a buffer,
scan inputs aside, keeps its source, that the chain runs from ``scan_in[0]``
through all six flops to ``scan_out[0]``, and that each port has one buffer
on a held net::

    PASS functional sources kept: 20 pins, changed: none
    PASS chain scan_in[0] to scan_out[0]: f0 f5 f1 f2 f3 f4
    PASS scan_in[0] meets one buffer, its net held: loads BUFx2_ASAP7_75t_R, held 1
    PASS scan_out[0] driven by one buffer alone, its net held: driver BUFx2_ASAP7_75t_R, other loads 0, held 1

The step as at c9aafa5 fails three of the four::

    FAIL functional sources kept: 20 pins, changed: g_logic/A: f5/QN -> f4/QN
    FAIL scan_in[0] meets one buffer, its net held: loads SDFHx1_ASAP7_75t_L, held 0
    FAIL scan_out[0] driven by one buffer alone, its net held: driver BUFx2_ASAP7_75t_R, other loads 0, held 0

``make scan-order-selftest`` runs the test on two copies of the present
step, one without the new stop in the walk and one that leaves ``scan_in``
on its first flop, and each fails as it should. Both are in CI.

P19: the partition again
========================

Release 2.0's partition was built here from an empty build folder with the
step as now, by the same make targets, in the same order and on the same
threads as the partition's branch of ``make signoff``
(``scripts/signoff_r2.sh``): ``make part2-final NUM_THREADS=12``, ``make
part2-build-views NUM_THREADS=12``, ``make part2-eco NUM_THREADS=8``,
``make part2-views NUM_THREADS=8``, ``make sram-views``, then ``signoff run
signoff/vbe_part_r2.toml -j 8 --release``. The build folder was new on this
machine (15 cores, 48 GB). Before the final version of the step, the tree
stage ran once with the step as at c9aafa5 (the unbuffered ports above) and
once with the buffer held (stopped at global route by RSZ-3006); the
figures below are all from the run with the step as now.

- Tree stage 123 s, with 3 lockup latches and the 2 port buffers; 334 hold
  buffers after it. Global route 336 s (345,827 um), 126 hold buffers and
  16 setup buffers in its repair.
- Detailed route 56 min 31 s on 12 threads (8 h 33 min of processor
  time, peak 22.7 GB), markers 14,894, 1,604, 965, 47, 3, 2, 2 and 0.
  ``make part2-final`` took 4,121 s from the tree stage on.
- The ECO read setup +26.4 ps and hold +6.1 ps on the final report's
  parasitics and changed nothing (no net to route again).
- The final netlist's chain ports: ``scan_in[0]`` on ``wire4551``,
  ``scan_in[1]`` on ``scan_in_1_buffer``, ``scan_out[0]`` from
  ``scan_out_0_buffer``, ``scan_out[1]`` from ``wire4549``.

The first sign-off under the release bars (``-j 8 --release``, 04:17 to
04:39 UTC) passed every check but ``record``::

    PASS  electrical   13 of 13 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 316 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vbe_part_r2: run once with --record, and commit it
    SIGNOFF FAIL vbe_part_r2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The command refuses ``--record`` with ``--release``, so a run of its own
with ``--record`` (``-j 8``, SIGNOFF PASS, 28 passed) wrote the
configuration's 15 figures to ``runs/signoff.csv``, and a second run under
the release bars (``-j 12 --release``, 05:00 to 05:21 UTC;
``runs/reports/signoff_vbe_part_r2_p19.txt``) passed::

    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vbe_part_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +26.4 ps, hold +6.1 ps, power 58.301 mW at the virus window
(goal at most 59.53), die 28,394 um2, cell area 7,636.9 um2, 258,460 um of
wire, 43,232 timed endpoints. This is the partition's sign-off on a build
by the release targets, not a whole release run: the top was not laid out
past global route here.

T28: the top on P19's views, to global route
============================================

The top of release 2.0 was built here from synthesis to global route on
P19's views of the routed partition, with the step as now (``make top2-grt
NUM_THREADS=8``, from 04:10 to 04:48 UTC, beside P19's ECO and sign-off).
It was not taken further: its detailed route alone took over an hour in
earlier runs of this top. The step found every chain port of the top with
one buffer already (``FLW-0944 ... 0 buffers added``) and put 10 lockup
latches in. The sign-off command's ``equiv`` (on copies of
``signoff/vbe_top_r2.toml`` that point at each database and at P19's
views) passes on the tree database and on the global-route database, 6 of
6 each.

Global route: 405,461 um, no overflow left. Its repair left setup at
-18.3 ps on one endpoint, ``gen_lane[3].u_dist.pix_in_data[14]``, the same
distributor path that fails at sign-off in the run of c9aafa5. Read on the
global-route database with its global-route parasitics (slow corner)::

    _31650_/Y (OA222x2)      word entry select, at x = 519.5 um
    place4340/Y (BUFx12)     at x = 561.2 um, 945.0 ps
    _41480_/B (OA21x2)       at x = 799.8 um, slew 874.0 ps, wire 291.0 ps
    pix_in_data[14]/D        1,334.4 ps, required 1,322.8 ps, slack -11.6 ps

The distributor's word-entry and pixel select logic lies beside the
staging SRAMs (x = 520 to 560 um), and its link flops at ``u_part3``'s pins
(x = 800 um, the partition at x = 806.6 um), so about 240 um of wire lies
inside the cycle after five levels of select logic. ``pix_in_data[10]``,
the endpoint that fails in the run of c9aafa5, reads +11.0 ps here, from
``word_read_select[2]`` through a chain of five repeaters along y = 160
um, and on that path the capture clock (508.0 ps) arrives 56.9 ps before
the launch clock (564.9 ps).

Open
====

- The top's setup at SS (-41.8 ps in the run of c9aafa5) is listed in
  ``signoff/pending``: the distributor's select logic beside the staging
  SRAMs and its link flops at the partition's pins (T28 above); release
  1.2's top misses on the same path (run R9, -93.2 ps flat). No fix has
  been tried.
- The top's ``equiv`` on a final database with the new step has not been
  run: the top was not laid out past global route here (it passes on T28's
  tree and global-route databases). The row stays in ``signoff/pending``
  until a run passes it on a final database.
