# Shetland-VBE

Shetland-VBE is the variable-radius blur engine of a four-channel UHD
video-effects chip. It takes the frame store's vertical stripes as a 192-bit
AXI4-Stream, runs three horizontal and three vertical box filters per pixel
with a radius that can change from pixel to pixel, and returns the result as a
160-bit AXI4-Stream, with an AHB-Lite register slave on a 400 MHz fabric
clock. Four identical partitions (`vbe_part`, 15 SRAMs each) do the filtering
at one pixel per 1.188 GHz core cycle each, and the top (`vbe_top`, 4 staging
SRAMs) holds the stream ports, the frame-edge clamp and the registers. The
target is ASAP7.

Release 1.1 is release 1.0 with ECO 1, a functional change on the
released top: the top checks every input row's length against
`s_axis_tlast` and reports a bad row in STATUS bits 15:12, cleared with the
partition's counters, and ID reads 0x56420002 (interface specification,
sections Row length check and Registers). **Release 1.1 is signed off.**
Its flow code is commit a1e3f82. One `make signoff` run from a clean clone
of that commit, run R2 (`make signoff NUM_THREADS=8
SIGNOFF_ARGS=--release`, record `runs/r2_release.rst`), rebuilt release
1.0 from the committed files, the same databases as release 1.0's run R1,
ran ECO 1 on its top and signed off both levels under the release bars of
the installed `signoff` command: vbe_part SIGNOFF PASS with 28 passed, the
ECO'd top (`signoff/vbe_top_eco1.toml`) SIGNOFF PASS with 30 passed. Our
own checks on the ECO'd top pass in the same run: the four-state reset
check on the patched RTL, scan shift through every chain of both final
netlists, flat timing and skew, layout targets, the reset bypass proof,
the hand-off views read back, and flat IR. The run took 7 h 08 min (25,710 s) on 8
threads (`runs/r2_release.rst`). `signoff/pending` holds no row of
release 1.1; its rows are release 2.0's (see Release 2.0, open).

The ECO'd top that R2 built is the one that was first signed off stage by
stage in run T22 (record `runs/t15_top_eco1.rst`, layout
`runs/vbe_top_eco1_t22.png` with the ECO's cells in red, sign-off lines in
`runs/reports/signoff_vbe_top_eco1_t22.txt`, own checks in
`runs/reports/own_checks_eco1_t22.txt`): R2's ECO'd top equals it (`final.odb` and `final.v` byte-equal, SPEF and SDC equal but for their date lines, GDS equal by `strmcmp`), and its own-check reports and hand-off views equal T22's. So the figures
below that name T22 are release 1.1's.

ECO 1 adds 223 cells in T22 (estimate 224, goal at most 336) and moves,
removes or resizes no release cell; no port, pin or outline changes, and
361 nets are routed again. Its timing matches or betters release 1.0's where release
1.0 binds (setup +10.6 ps at SS, flat +10.0 ps; hold +2.5 ps at FF against
+1.9 ps), and the port skew stays within its limit (40.7 ps against 41.1
ps in release 1.0, limit 42.1). The frozen design's RTL and scripts are
unchanged, so `make` still rebuilds release 1.0's databases (shown by R2).
The RTL and bench changes are patches that `make eco1-sources` applies to
a copy under `build/vbe_top_eco1/src`, and `make top-eco1` runs the ECO
on the top's final database of release 1.0 (after `make top-eco3`) into
`build/vbe_top_eco1/signoff/`. In release 1.1's `make signoff` the base
top's own sign-off is no longer run: the command runs on `vbe_part` and on
the ECO'd top, and our own checks run on the ECO'd top, whose views are
the ones that release 1.1 hands off.

Release 1.2 is release 1.1 with five repairs of the top's RTL, and it
is **not yet laid out or signed off**: no run has yet taken its top through
the ECO rounds to sign-off. The last finished and signed-off layout is
release 1.1's, commit a1e3f82 (run R2), and release 1.1 is the release that
is handed off. Release 1.2's last run, R9 (record `runs/r9_release.rst`),
rebuilt release 1.1's partition with SIGNOFF PASS under the release bars
and took the top through detailed route with no marker left, the same
routed database as R8's, beside it. At the top's final stage R9 began to
lay the top out again from synthesis, because a stage input list named a
partition view that the run writes while the top is routed; it was
stopped, the list was mended (`make r12-inputs-check` guards it), and R9
went on from the top's final stage into its ECO rounds (record R9, section
The top laid out again). Its first ECO
round read flat core_clk skew 103.7 ps at SS (limit 100) and setup -93.2
ps, with hold met; when this was committed R9 was in its second round. Release 1.1 breaks the interface
specification in five places, all in the top: an AHB-Lite transfer on the
first two hclk edges after `hresetn` rises is lost, the first stripe after
a core reset is framed with a copy older than the writes made during the
reset, STATUS and the counters read 0 during a core reset, either reset
can change handshake data that the other clock may be sampling, and the
output round robin can pass a waiting partition over. The repairs are
patches after ECO 1's (`eco/r12_rtl.patch`, `eco/r12_tb.patch`, applied by
`make r12-sources`), described in the specification, section Release 1.2,
and the interface specification states the repaired behaviour. They are
delivered in a new run of the top on release 1.1's partition, by release
1.0's top flow in `build/r12/` (`eco/r12.mk`, `make signoff-r12`,
`scripts/signoff_r12.sh`, checked by `signoff/vbe_top_r12.toml`), so
release 1.1's files stay as they are. Closed so far (record
`runs/v2_repairs.rst`):

- Four new bench tests (`ahb_release`, `first_stripe`, `snapshot_resets`,
  `round_robin`, added to four of the twelve runs) fail on release 1.1's
  RTL for the stated reasons and pass on release 1.2's, with the other
  runs, coverage and mutants (`signoff run signoff/vbe_top_r12.toml --only
  lock,design,bench,coverage,mutants`, in CI). Two assertions in
  `vbe_cfg_sync` check that handshake data hold still while the other
  side may sample them, under resets swept over every phase of the
  handshake.
- The output sender serves the partitions in one fixed rotation and waits
  while a gather write holds the next partition's memory, so while a
  partition waits at most three beats of other partitions are read before
  its own, after up to four that the sender had already read (interface
  specification, section Where requests meet). Release 1.2's first sender,
  with owed turns, let a waiting partition see five beats of others (record
  `runs/v3_sender.rst`). The rule is proved by SymbiYosys on the sender
  (`make sender-rotation`, PDR in 3 s), which finds a counterexample on the
  sender with owed turns (`make sender-rotation-selftest`). Random
  simulation of the sender (`make sender-wait`, 1.6 x 10^7 cycles) sees at
  most 6 beats of others leave while a partition waits, against 7 allowed;
  the sender with owed turns fails it with 9 and release 1.1's with 257
  (`make sender-wait-selftest`). The bench's `round_robin` test drains a
  full backlog after a stall from the start and after a stall of 20 us in
  mid-stripe, with four and with three partitions; it fails on the sender
  with owed turns (5 beats of others between two beats) and passes on this
  one (at most 3). All of these are in CI.

Open: see Open items, section Release 1.2, open.

Release 2.0 is under way and is **not signed off**; release 1.1 above
stays the release that is handed off. Release 2.0 implements both levels
again from release 1.1's function (the RTL and bench that `make
eco1-sources` writes) to remove the hold cells that release 1.0's scan
chains needed, to shrink both outlines, and to carry spare cells
(specification, section Release 2.0). It is built under `build/r2/` with
flow settings of its own (`flow/vbe_part_r2`, `flow/vbe_top_r2`) and
checked by `signoff/vbe_part_r2.toml` and `signoff/vbe_top_r2.toml`. `make
signoff` is now release 2.0's run (`scripts/signoff_r2.sh`), and `make
signoff-r11` runs release 1.1's unchanged script. Closed so far:

- The diagnosis (record `runs/d1_scan_links.rst`). Release 1.1's scan links
  fail hold where their clock paths part two or more levels up the tree,
  because the chains were stitched by location before the tree existed.
  Counted by `scripts/cell_classes.tcl`, release 1.1 has 3,840 scan-link
  cells in the partition and 5,882 at the top
  (`runs/reports/cell_classes_r11.txt`).
- The chains are ordered again after the tree by a walk of it, with lockup
  latches where a link parts two or more levels up with negative hold
  slack (`flow/common/scan_order.tcl`). The trees are built without dummy
  loads.
- The partition's outline is derived again at 52%: release 1.1's width
  with the height cut out of the central band, 190.512 by 149.040 um
  (28,394 um2, release 1.1 29,268 um2), and the top's follows at 1,007.100
  by 169.290 um (170,492 um2, release 1.1 175,115 um2) (specification,
  section Release 2.0, Outlines; design review, row V6).
- Spare cells at both levels (`flow/common/spare_cells.tcl`, checked by
  `scripts/spare_check.tcl`).
- Virus power by group (`scripts/power_groups.py`), for release 1.1 in
  `runs/reports/power_groups_r11.txt`.

Open: see Open items, section Release 2.0, open.

Release 1.0 is commit 791cf65. One `make signoff` run from a clean clone
of that commit, run R1 (`make signoff NUM_THREADS=8
SIGNOFF_ARGS=--release`, record in `runs/r1_release.rst`), rebuilt both
levels from the committed files and signed them off under the release
bars of the installed `signoff` command: vbe_part SIGNOFF PASS with 28
passed, vbe_top SIGNOFF PASS with 29 passed. Our own checks in that run
pass: the four-state reset check, scan shift through every chain of both
final netlists, flat timing and skew, layout targets, the shift mode's
reset bypass proof, the hand-off views read back, and flat IR at 1.25
times the virus power. `signoff/pending` holds no row of release 1.0.

R1 gave the same design as the runs that first reached SIGNOFF PASS stage
by stage: the partition equal to run P11 (the routed database of run P8
with the partition's ECO stage, `make part-eco`) and the top equal to run
T14 (the routed database of run T7 with three rounds of its ECO stage,
`make top-eco3`): the same netlists, the same DEF, the same SPEF but for
its date line, and GDS that `strmcmp` finds equal. Its sign-off reports
give the same figures, so the figures below, which name P11 and T14, are
the release's. Signed off: both levels in `func` and `shift` at the
corners that the sign-off command checks.
Not signed off by that command, and stated with their own checks below:
flat timing and skew across the hierarchy, flat IR, the layout targets
and scan shift. Paths through the SRAMs rest on their typical-only views
and are estimates.

![vbe_top routed (run T14), four partitions and the centre region](runs/vbe_top_routed.png)

## Targets and results

Each figure names the run that made it, and each run record in `runs/`
names its commit. Release run R1 rebuilt P11 and T14 and gave the same
figures (record R1); release run R2 rebuilt them again and gave T22's
ECO'd top (record R2). Sign-off figures are on extracted parasitics, setup at
the slow corner and hold at the corner named. Paths through the SRAMs rest
on their typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.188 GHz at SS and FF | setup +23.5 ps (SS); hold +9.2 ps (SS), +3.4 ps (TT), +2.2 ps (FF); shift the same hold (P8: hold -1.0 ps at FF) | P11, sign-off |
| Core clock, top | 1.188 GHz at SS and FF | setup +10.6 ps (SS), 0 of 20,198 endpoints under 0; hold +9.0 ps (SS), +6.4 ps (TT), +1.9 ps (FF); shift the same hold (T7: setup -31.6 ps, hold -15.6 ps; T10: setup -2.7 ps) | T14, sign-off |
| Core clock, top with ECO 1 | 1.188 GHz at SS and FF | setup +10.6 ps (SS), +173.0 ps (TT), +243.4 ps (FF); hold +9.0 ps (SS), +6.4 ps (TT), +2.5 ps (FF); shift the same hold; port skew 40.7 ps (func), 41.4 ps (shift); clock slew 49.0 ps; data slew 0 pins over (T20: setup -599.2 ps, clock slew 71.8 ps; T21: 3 slew misses) | T22, sign-off |
| Flat timing with ECO 1 | no negative slack, skew 100 ps | setup +10.0 ps (SS); hold +8.8 ps (SS), +1.1 ps (FF); shift hold +25.7 ps (SS), +4.1 ps (FF); skew 89.6 ps (SS), 65.2 ps (FF) over 50,254 registers (T20: setup -599.2 ps) | T22 with P11, `make flat-timing` |
| Function, coverage and mutants with ECO 1 | as for release 1.0 | 12 of 12 bench runs on the patched RTL and the ECO netlist; 99.6% of lines, 99.0% of branches; mutants 30 of 30 and 19 of 20 (survivor 95, equivalent); 20 hand mutants of the new logic caught; equiv and rtl prove the ECO netlist against the patched RTL | T22, sign-off |
| Scan with ECO 1 | every chain shifts | 11 chains pass; chains 8, 9, 10 of 4,454, 4,453 and 674 flops | T22, `make scan-shift` |
| Flat timing across the hierarchy | no negative slack | setup +10.0 ps (SS); hold +8.8 ps (SS) and +1.1 ps (FF) in func; shift passes (hold +25.7 ps SS, +4.1 ps FF) (T7 with P8: setup -32.2 ps, hold -16.3 ps; T10 with P11: setup -3.4 ps) | T14 with P11, `make flat-timing` |
| Core clock skew across the hierarchy | 100 ps | 89.1 ps (SS), 64.9 ps (FF) over 50,226 registers (T3: 194 and 158 ps) | T14 with P11, `make flat-timing` |
| Port skew | 5% of the period (42.1 ps) | partition 22.0 ps; top 41.1 ps (T3: 59.4 ps) | P11, T14 |
| Clock slew at typical | 60 ps on every register clock pin | partition 43.5 ps (P8: 69.5 ps); top 48.4 ps (T7: 70.1 ps) | P11, T14 |
| Data slew and load | Liberty's limits (0.32 ns) | partition 0 pins over, worst 0.295 ns (P8: 20 pins over); top 0 pins over, worst 0.302 ns (T8: 4 slew and 2 load pins over on the ECO's delay-cell repeaters) | P11, T14 |
| Throughput, four partitions | >= 3.96 input pixels per cycle | 4.000 | bench `test=workload` |
| Function | every output bit equals the model | 12 of 12 bench runs pass, on RTL and final netlists | P11, T14, sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.5% of branches | P11, sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20; the two control survivors act only inside a reset shorter than the specification allows (verification plan, section Mutants); top 30 of 30 and 19 of 20, the survivor equivalent (T14: 29 of 30 before `test=reset_both` checked the core copy registers' reset) | P11, T14, V1, sign-off repeated with the new bench |
| Static IR drop at 1.25 x virus power | 3% (0.6% partition, 1.8% top) | partition 0.394% VDD (P8: 0.851%), 0.330% VSS; top 0.884% VDD, 0.694% VSS (T3: 6.32%, 6.01%); flat 1.359% VDD, 1.054% VSS (P8 and T7 maps: 1.930%, 1.119%; P6 and T3 maps: 8.37%, 7.92%) | P11, T14, `make ir-flat` |
| Power at the virus window | . | partition 59.5 mW (SRAMs at 1.5 and 1.0 mW, 21.2 mW of macros); whole block 268.6 mW with the four partitions at 59.5 mW each | P11, T14, sign-off `power` |
| SLVT share | at most 32% of cells | partition 16.8%, top 7.3%, whole block 15.3% | P11, T14, `make layout-targets` |
| Partition utilization | 52% to the whole percent | 51.71% | P11, `make layout-targets` |
| Die area | at most 29,550 um2 (partition), 177,000 um2 (top) | 29,268 um2; top 175,115 um2 | P11, T14 |
| Top channels | at most 12 um | widest 12.0 um | T14, `make layout-targets` |
| Hold buffers | . | partition 3,864 at P8 and 1 more in its ECO (P6: 7,017); top 5,806 at the tree and 377 at global route in T7, 4 more in its first ECO round and none in the second and third, none at SRAM inputs (T3: 11,861) | P8, P11, T7, T10, T14 |
| Scan | every chain shifts a pattern through | 2 partition chains pass on P11's netlist; 11 top chains on T14's | P11, T14, `make scan-shift` |
| DRC, LVS, routing | deck and router clean | partition clean, its ECO's router 0 markers; top router clean after each routed ECO round (0 markers; the third round changes no wire and is not routed), DRC (364 of 1,818 windows), LVS and routing pass | P11, T14 |
| Cells | about 22,000 per partition, 11,000 in the top | 48,246 per partition, 29,014 in the top at synthesis | P11, T14 |

## Open items

- Run time: the release run R2 took 7 h 08 min (25,710 s) on 8 threads, close to the end
  of a session of eight hours: not the wide margin inside one session
  that the change request asks for. Its critical path is release 1.0's own
  rebuild, the top's flow and its three ECO rounds (5 h 36 min in R2), which
  must run with the 8 threads that release 1.0 pinned to give the same
  databases; ECO 1's own steps add 1 h 33 min after it (the ECO stage, then the
  ECO'd top's sign-off beside the own checks). Everything that does not
  feed the ECO already runs beside it (README, section Build and sign-off).
- The change request asks that every new clock pin join the leaf nearest
  to it. The 8 snapshot flops do; the receiver's 24 core_clk flops instead
  hang on a leaf buffer of their own, a copy of the nearest release leaf
  buffer on the same parent net, because joined to the nearest leaves
  they took one leaf from 37.6 to 71.8 ps of clock slew against the 60 ps
  limit (T20), five new pins 8 to 15 um from its sinks. Flat skew (89.6 ps
  at SS against 89.1) and port skew (40.7 ps against 41.1) stay within
  their limits.
- The ECO's edit times its new nets with placement estimates; the routed
  slew of a long new net came out 12% over its estimate in T21, so the
  repairs keep 20% of margin. Eight release endpoints read below the
  hold margin in that estimate (worst -3.8 ps); they are release nets the
  ECO may not repair. Sign-off's worst hold at each corner is at or above
  release 1.0's (T22).
- The ECO'd top's hand-off timing models give up to 18.3 ps more clock to
  output than release 1.0's (980.1, 765.9 and 642.5 ps at the slow, typical
  and fast corners). Read at TT on both final databases with sign-off's
  parasitics, the AHB outputs, `hresp`, `hreadyout` and `s_axis_tready`
  arrive up to 20.2 ps later (`hrdata[14]`); every stream output stays
  within 0.1 ps. On `hrdata[8]` (+18.2 ps) hclk reaches the read data flop
  6.4 ps later and the router's new wires took its port net from 43.3 to
  47.5 fF; on `s_axis_tready` (+10.9 ps at TT, output setup +114.2 ps at
  SS against +132.4 ps) the core reset copy that the ECO reads,
  `place4932/Y`, went from 20.5 to 23.6 fF. hclk arrives later because the
  detailed router also changed release wires beside the nets that it
  routed again, the hclk spine among them (`clock_spine8_8/Y` from 26.6 to
  30.5 fF, +5.2 ps at the next tap): sign-off counts 361 nets rerouted
  against the 286 that the ECO routed again. Every output keeps its budget
  at sign-off.
- Thin margins: the top's port skew is 41.1 ps against 42.1 ps (ECO 1:
  40.7 ps); hold at the fast corner is +1.9 ps at the top (ECO 1: +2.5 ps),
  +2.2 ps in the partition and +1.1 ps flat.
- The ECO stages route with the clock tree's non-default rule (double
  spacing) taken off, and the final databases carry no such rule; the few
  clock nets that the ECOs routed again are at the normal spacing (see
  the integration notes, section Open items).
- Setup at the top has +10.6 ps (T14) and flat +10.0 ps, both on the
  distributor's horizontal limit in `gen_lane[2]` and the staging SRAMs'
  write inputs; the partition keeps +23.5 ps.
- The cell counts are about twice the plan (see the specification, section
  Cell counts at first synthesis). Both stay under sign-off's size limit.
- The RTL is frozen at commit 545b246, with one change since for the top's
  scan wiring (see the specification, section RTL freeze).

### Release 1.2, open

- The top's layout and sign-off. No run has yet taken the top through its
  ECO rounds to sign-off, so release 1.2 has no SIGNOFF PASS of the top,
  no own check on a final database of it, and no hand-off views. Run R9
  (`make signoff-r12 NUM_THREADS=12 SIGNOFF_ARGS=--release
  SIGNOFF_RECORD=1` on commit 65b06de, from an empty build folder, record
  `runs/r9_release.rst`) laid out both levels side by side for the first
  time: the partition's views for the top's layout equal the committed ones
  that the top was built on (`make r12-part-views-check`, all seven files),
  the partition's files equal those of R1 to R8, and its sign-off passed
  under the release bars (29 passed). The top's routed database is the
  same file as R8's (routed on 12 threads there, on 8 here).
  R9 went on from the top's final stage (the same database as R8's)
  through its first ECO round (route started again once, after a new cell
  had taken the last access point of a neighbour's scan input, and clean);
  when this was committed it was in its second round.
  The scan chain lengths that the interface specification gives for
  release 1.2 (chains 8 to 10 of 4,454, 4,454 and 679 flops) are read from
  R6's global-route netlist, the same layout as R8's and R9's to that
  stage; the final netlist's are not yet read.
- Core clock skew (limit 100 ps across the hierarchy). The top's final
  database before the ECO rounds read 106.0 ps at SS and 68.3 ps at FF in
  run R6, with setup -81.8 ps and hold -18.6 ps at SS and -12.6 ps at FF
  (`runs/reports/flat_timing_r12_final_r6.txt`). The ECO rounds start with
  a repair of the top's register leaves (`eco/r12_clock_skew.tcl`;
  specification, section Core clock skew in the new layout). In R8's first
  round it moved 6 late leaves of `gen_lane[1]`'s gatherer one level up
  their branch and left no leaf outside its window, and the step estimated
  setup +5.8 ps and hold +4.2 ps on nets without parasitics
  (`runs/reports/eco1_edit_r8.txt`). R9's first round
  gave the same lines, and on its routed and extracted database flat
  timing read skew 103.7 ps at SS and 68.3 ps at FF, setup -93.2 ps on
  three distributor endpoints of `gen_lane[3]`, hold +4.9 ps SS and +1.0
  ps FF, and shift passing (`runs/reports/flat_timing_r12_eco1_r9.txt`).
  The top's registers lay at -55.1 to +39.0 ps about the aim, but `u_part1`'s latest register lies +48.6 ps after it: the
  partitions' registers span -39.1 to +48.6 ps on the routed top, not the
  -42 to +30 ps of the estimate that set the window. The window's early
  bound is now -46 ps (`eco/r12_skew.mk`), for at most 94.6 ps; no run has
  used it yet.
- Run time. The side-by-side order does not fit a session on this machine
  kind. In R9 the partition's chain took 4 h 47 min and the top reached the
  end of its detailed route after 4 h 51 min, of which 4 h 03 min in
  detailed route on 8 threads (R8: 2 h 06 min on 12 threads): beside each
  other each router took 17 to 30% more processor time than alone, and the
  top's router ran on 8 threads for 1 h 41 min after the partition's had
  ended. The two routers held up to 41.8 GB together, 4 GB under the
  machine's memory, so the top's router cannot have more threads beside
  the partition's. By R9's steps and the ratio of this machine's speed to
  R2's, the whole run takes about 9 to 9.5 hours here and about 4.5 on a
  machine as fast as R3's (estimates, record R9, section Run time). No
  order of the steps fits six hours here: the top's own steps alone come
  to about 6.5 hours, most of its detailed route's time going to a few
  routing workers that hold 15 to 18 GB each, not yet traced to a part of
  the block; the top's own logic is packed into the centre, up to 66% of a
  25 um tile in cells (record R9, `scripts/tile_density.py`).
- Gate-level runs. The twelve bench runs pass on R9's synthesized top
  netlist from three random starts and from all ones, the four new tests
  among them (`signoff run --only gatesim` while the routers ran,
  `runs/reports/gatesim_synth_r9.txt`); the final netlist's runs are part
  of the top's sign-off, not yet reached.
- The sender gives up the read slot while a gather write holds the next
  partition's memory. In the random simulation of the sender it sent a
  beat in 82% to 98% of the cycles where a readable beat and
  `m_axis_tready` allowed one, by profile (release 1.1: 100%). Four
  partitions need about half a beat a cycle, and the bench's workload still
  gives 4.000 pixels per cycle. The proof assumes a reset only at the
  start and models the gatherers as `vbe_gather` behaves (a request only
  with room in the queue, held until granted).
- The handshake's toggles have no reset, so in the four-state reset
  check they stay unknown and `s_axis_tready` stays low: that check does
  not exercise the handshake. The bench and the gate-level runs from
  random states do.
- The bench's `tlast` clear sweep now holds core_clk low while it writes
  CTRL and COUNTER_CLEAR, so that both land on one core_clk edge; the
  specification allows either clock to run slower than rated.

### Release 2.0, open

- A `make signoff` run of commit c9aafa5 from a clean checkout, made
  outside this machine, reached the sign-off of both levels. The project
  holds only its three failed sign-off items (record
  `runs/p19_scan_ports.rst`, section What failed), not the rest of its
  reports, its own checks or its times:
  - `vbe_top_r2` setup at SS, -41.8 ps from
    `gen_lane[3].u_dist.word_read_select[0]` to
    `gen_lane[3].u_dist.pix_in_data[10]`, 3 of 20,276 endpoints, -73.65 ps
    in all: open, in `signoff/pending`. The distributor's select logic
    lies beside the staging SRAMs and its link flops 240 um away at
    `u_part3`'s pins (run T28 reads -18.3 ps on the same path at global
    route); release 1.2's top misses on it too (run R9). No fix has been
    tried.
  - `vbe_top_r2` equiv, `u_cfg_sync.status_core_q[297]`'s next state
    differs from the synthesised netlist: in `signoff/pending` until a run
    of the top passes it. The cause is in the chain-order step and is
    fixed there (record P19): the step now parts a chain's end from its
    old last flop below any buffer that also feeds logic. On T27's placed
    top the sign-off command's equiv fails with the step as at c9aafa5 and
    passes with the step as now, and it passes on T28's tree and
    global-route databases; no run has taken the top past global route
    with it.
  - `vbe_part_r2` electrical, `scan_in[1]` meeting its first flop's scan
    input with no buffer: fixed in the same step, which now gives every
    chain port one buffer on a held port net. Run P19 built the partition
    again here with it, by the partition's branch of `make signoff`, and
    `signoff run signoff/vbe_part_r2.toml --release` gives SIGNOFF PASS,
    29 passed, electrical and equiv among them, after a `--record` run of
    the same database wrote `vbe_part_r2`'s figures to `runs/signoff.csv`
    (`runs/reports/signoff_vbe_part_r2_p19.txt`). This is the partition's
    sign-off of a build by its release targets, not of a whole release
    run.
  `make scan-order-test` runs the step on a small chain and checks both
  repairs; `make scan-order-selftest` shows it failing on the step without
  each of them (both in CI).
- Run RH2, the release run rehearsed on a clean clone of the height cut,
  built the partition to GDS (106 minutes on 12 threads) and the top to
  global route, and was stopped by the end of its session in the top's
  detailed route (record `runs/rh2_rehearsal.rst`).
- The run time: RH2's stages would have taken about 7 hours, over the six
  that the specification allows (section Release 2.0, Run time). The top
  ran on 8 threads where 12 were asked for, the partition's detailed route
  took 75 minutes, and the top's global route needs 21 minutes because of
  an overflow at u_part1's pins. The time of the run of c9aafa5 is not held
  here.
- Not run on this machine: the top's detailed route, ECO rounds and
  sign-off (run T28 took it to global route on P19's views), the own
  checks and power by group on release 2.0's final databases.
- Each spare group's TIELO drives all 37 of the group's inputs (row V5).
  Sign-off's electrical check accepts it in the partition (run P19, 13 of
  13 items); at the top it is not known here (the run of c9aafa5 failed
  electrical only at the partition's `scan_in[1]`, but its full report is
  not held here).
- At the top, the delay cells off the scan links rose from 822 to 1,310 in
  T24 (trees without dummy loads, new outline); not yet explained.
- The figures of release 2.0 above come from development runs, not from a
  release run.

## Build and sign-off

`make signoff-r11` (`scripts/signoff.sh`) is release 1.1's run, `make
signoff-r12` (`scripts/signoff_r12.sh`) release 1.2's and `make signoff`
(`scripts/signoff_r2.sh`) release 2.0's. Release 1.2 adds `eco/r12.mk` and
its patches and calls release 1.0's top stages with another work folder
and RTL on make's command line, so it changes no file that release 1.1's
stages hash. Its ECO rounds route with `eco/r12_eco_route.tcl` (the route
step started again while a neighbour's pin loses its access point) and
edit with `eco/r12_eco_skew.tcl`, which repairs the top's core_clk leaves
(`eco/r12_clock_skew.tcl`) ahead of release 1.0's edit step; both are
wired in by `eco/r12.mk` and `eco/r12_skew.mk` for release 1.2's work
folder only. Release 1.2's run lays out the two levels side by side: the
partition's chain (release 1.0's stages to GDS on 8 threads, its views,
their comparison with the committed copy in `eco/r12_part_views`, its ECO,
its final views and its sign-off) runs in a branch, and the top's flow
starts at once on the committed views of the routed partition, which the
partition's flow repeats byte for byte (`make r12-part-views-check`; the
run fails if any file differs). The top's detailed route runs on
`R12_ROUTE_THREADS` threads (default 8) beside the
partition's, so that the two routers fit the machine's memory (in R9 the
top's router peaked at 22.5 GB on 8 threads and the partition's at 21.1
GB, and the two held up to 41.8 GB together); its final stage waits
for the partition's ECO and its ECO rounds for the partition's final
views. The top's OpenROAD runs with the jemalloc allocator
(`flow/common/openroad_jemalloc.sh`, Debian's `libjemalloc2`): on the
partition's routing database the router's first pass gave the same
markers with a fifth less processor time and gave back its memory between
passes (run R7), and R8's top repeated R6's figures, made on the C
library's allocator, through global and detailed route. The partition keeps the C library's
allocator, so that it still gives release 1.1's files. Release 2.0 adds
flow files of its own and leaves every file that release 1.1's stages hash
as it was at commit d6d2665 (82 files, the stage input lists of
`flow/vbe_part/part.mk`, `flow/vbe_part/views.mk`, `flow/vbe_top/top.mk`
and `eco/eco.mk`, compared with `git diff`); the Makefile, `scripts/checks.mk`,
`scripts/check_floorplan.py` (spare flops are not scan flops) and
`scripts/scan_shift.py` (it follows lockup latches) changed without
changing what those stages read. Release 1.1's stages were not run again.
The text below describes release 1.1's run. It rebuilds
release 1.0 from a clean checkout, both levels to GDS and through their
ECO stages, exactly as release 1.0's own run did, then runs ECO 1 on the
top's final database (`make top-eco1`), writes the SRAM power views (`make
sram-views`), runs `signoff run` on `vbe_part` and on the ECO'd top
(`signoff/vbe_top_eco1.toml`), and runs our own checks on the ECO'd top:
the four-state reset check on the patched RTL, the scan shift through
every chain of both final netlists, flat timing and skew (`make
flat-timing`), the layout targets (`make layout-targets`), flat IR drop per
partition instance (`make ir-flat`), the proof behind the shift mode's
reset exception (`make reset-bypass`), the top's IR sources against its
floorplan (`make bump-sources`) and the hand-off views, each read back
once (`make handoff`). The base top's own sign-off and own checks are no
longer part of the run: release 1.0's were made in run R1, and the top
that release 1.1 hands off is the ECO'd one.

Steps run side by side where one does not feed the other: the partition's
ECO beside the top's flow up to global route; ECO 1's patched sources, its
mapped logic and the synthesis of the patched RTL beside them too; the
partition's views and sign-off beside the top's detailed route (so that
two detailed routers never run at once); and the ECO'd top's sign-off
beside the own checks that do not read it. Each branch writes its own log
under `build/signoff_logs/`. The flow's stages take `NUM_THREADS` (8, the
count that the release runs pinned); the ECO'd top's sign-off takes
`ECO_SIGNOFF_JOBS` cores (default 14), since its DRC windows are
single-threaded jobs and only the light own checks run beside it. `make
signoff SIGNOFF_ARGS=--release` applies the release bars to both sign-off
runs. Run R1, release 1.0's run from a clean checkout, took 6 hours 42
minutes on 8 threads, and run R2, release 1.1's, 7 h 08 min (25,710 s); their records
give each step's time. The self-tests of our own checks, each on a bad input,
are `make own-checks-selftest`, `make scan-shift-selftest`, `make
ir-flat-selftest`, `make reset-bypass-selftest`, `make
bump-sources-selftest`, `make sram-views-selftest`, `make
spares-selftest`, `make cell-classes-selftest` and `make handoff-selftest`. The reports in `runs/reports/` are excerpts of these
runs, as written by the commands.

Each level ends in an ECO stage on its final database (`make part-eco`;
at the top three rounds, `make top-eco`, `make top-eco2` and `make
top-eco3`, each on the previous one's extraction; `flow/common/eco.tcl`
and `flow/common/eco_route.tcl`). It times the routed database with its
extracted parasitics at the slow, typical and fast corners, repairs data
slew and load, setup and hold with margins, buffers register clock pins
over the slew limit (at the top before the repairs, so that they see the
later clock) and, in the partition, moves SRAM clock buffers off the outer
rows. The nets of new, moved or resized cells, and any other net that
lost its wires in the incremental global route, are routed again in a
session of its own with the clock tree's non-default rules taken off (read
back from a routed database, the rule made the router report about 800
spacing markers that sign-off's DRC does not see, runs P7 and P9), and the
stage fails on any marker left. The top's third round repairs setup by
threshold-voltage swaps alone, to the SLVT twin of the same footprint and
pin shapes, timed on the extraction itself; it changes no wire and is not
routed again (runs T12 to T14). The top is placed, clocked and routed
against the views of the routed partition (`make part-build-views`); its
ECO stage, flat timing, sign-off and the hand-off read the views of the
partition after its ECO (`make part-views`). `make signoff` runs all these
stages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), verification plan (`verification.rst`), integration notes (`integration.rst`), design review table |
| `model/` | bit-exact Python reference model and its self-checks |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | vectors written by the model, four-state check bench, bad inputs for the self-tests |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS settings and hooks per level, common hooks |
| `scripts/` | CI and sign-off drivers, floorplan and legality checks, four-state, scan shift, flat timing, layout targets, IR maps and flat IR, SRAM power views, hand-off, reset bypass proof, tile density of a routed database |
| `signoff/` | sign-off configuration per level, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, IR maps (`runs/ir/`), report excerpts |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
with ORFS in `$FLOW_HOME`, Yosys with slang, Verilator, Icarus Verilog,
KLayout and the ASAP7 kit in `$PDK_ROOT`, and for release 1.2's run
(`make signoff-r12`) Debian's `libjemalloc2`, which
`flow/common/openroad_jemalloc.sh` loads and without which it stops. Only
SIGNOFF PASS counts as signed off.

## Test command

    make test

It writes the SRAM power views and runs the model's self-checks, the
four-state reset check, the testbench with coverage and mutants through
`signoff`, the partition flow through placement with its floorplan, scan
and legality checks, the partition views, the top's synthesis, and
`signoff run --early` on both levels, and the same for release 2.0: its
partition through placement with the floorplan, scan, legality and spare
cell checks, its views, the top's synthesis and `signoff run --early` on
`signoff/vbe_part_r2.toml` and `signoff/vbe_top_r2.toml`. A clean clone of
commit 515e79b ran it in 42 min on 3 threads (26 passed, 0 failed).
`.ci/run` installs what it needs and calls it.

Other targets: `make part-place`, `make part-grt`, `make part-eco`, `make
part-views`, `make part-build-views`, `make top-place`, `make top-grt`,
`make top-eco`, `make xcheck`, `make scan-shift
NETLIST=... LEVEL=...`, `make model`.
