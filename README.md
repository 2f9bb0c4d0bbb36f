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

## Releases

`make signoff` builds and signs off release 2.0 (`scripts/signoff_r2.sh`).

**Release 2.0** lays both levels out again. Its partition is built from
release 1.1's RTL (ECO 1's patches, `make eco1-sources`; release 1.2 does
not change the partition) and its top from release 1.2's RTL, which
carries the five repairs of the top listed below (`make r12-sources`), with
release 1.2's bench. Against release 1.1's layout it removes the hold cells
that the scan chains needed, shrinks both outlines and carries spare cells
(specification, section Release 2.0). Both levels are built under
`build/r2/` with flow settings of their own (`flow/vbe_part_r2`,
`flow/vbe_top_r2`) and checked by `signoff/vbe_part_r2.toml` and
`signoff/vbe_top_r2.toml`.

**Release 2.0 is not yet signed off.** The release run R10 (`make signoff
NUM_THREADS=12 SIGNOFF_ARGS=--release SIGNOFF_RECORD=1 TOP_SIGNOFF_JOBS=11
PART_SIGNOFF_JOBS=4` on commit 06fc72a, record `runs/r10_release.rst`) found
the partition's stages up to date from run P19 and the top's up to its final
stage from run T29, and ran the top's ECO round with the new skew repair.
`vbe_part_r2` is SIGNOFF PASS under the release bars (29 passed). The top
misses three items, all listed in `signoff/pending` with their figures:
clock slew 102.5 ps at TT (limit 60) on one leaf of 20 snapshot registers
spread over 156 um, one data pin at 0.352 ns of slew (limit 0.32), and setup
-6.7 ps at SS on a `u_rx` skid path through two hold buffers. Its equivalence
passes on the final database, with the mended chain-order step, and so do
its bench (16 of 16), gate-level runs, coverage, mutants, LVS, routing and
IR. The distributor path that failed before passes. R10 was stopped in the
top's DRC, the last sign-off check to report, so the top's DRC, flat IR and
power by group were not run in it; the sign-off command's DRC (344 of 1,717
windows, 942,494 markers in 19 rules that stock blocks break too, not
judged), flat IR (worst rail 1.353% of VDD
against 3%) and power by group (the top's own cells and SRAMs 29.89 mW
against the goal of 30.52 mW, the partition 58.30 mW against 59.53 mW)
pass when run after it on the same databases (`runs/reports/ir_flat_r10.txt`,
`runs/reports/power_groups_vbe_*_r10.txt`). The own checks that R10 ran
pass but flat timing: core_clk skew 105.5 ps at SS (limit 100, from 124.0 ps
on T29's final database before the round) and the same setup miss. A second
ECO round that cut the wide leaf into groups, each with a copy of the leaf
buffer on the same input net, made it worse in release run R11 (flat skew
146.1 ps, flat hold -46.1 ps at FF), was stopped and is not in the flow
(record `runs/r10_release.rst`, section R11). The last finished and signed-off
layout is release 1.1's, at commit a1e3f82 (run R2), and release 1.1 stays
the release that is handed off.

![vbe_top of release 2.0 on run R10's final database (the final report's picture)](runs/vbe_top_r2_r10.png)

**Release 1.2** is release 1.1's RTL with five repairs of the top, each
where release 1.1 broke the interface specification (specification,
section Release 1.2): an AHB-Lite transfer on the first two hclk edges
after `hresetn` rises is taken (`vbe_ahb_regs`); the first stripe after a
core reset uses the registers as they stand at the release, STATUS and the
counters keep their last snapshot through a core reset, and neither reset
moves handshake data that the other clock may sample (`vbe_cfg_sync`); and
the output sender serves one fixed rotation, so that while a partition
waits at most three beats of other partitions are read before its own,
after up to four that the sender had already read (`vbe_axis_tx`). The repairs are patches after
ECO 1's (`eco/r12_rtl.patch`, `eco/r12_tb.patch`). Release 1.2 has no layout
of its own: release 2.0's top is its layout. Their checks run in CI on that
RTL: the bench's tests `ahb_release`, `first_stripe`, `snapshot_resets` and
`round_robin` (each fails on release 1.1's RTL, record `runs/v2_repairs.rst`),
the two assertions in `vbe_cfg_sync` under resets swept over every phase of
the handshake, the sender's rotation proof (`make sender-rotation`, with
`make sender-rotation-selftest` failing on a sender with owed turns) and its
random wait bound (`make sender-wait`, with `make sender-wait-selftest`
failing on release 1.1's sender and on one with owed turns; record
`runs/v3_sender.rst`). Release 1.2's own layout of the top, by release
1.0's top flow with ECO rounds that repaired its clock skew, never reached
sign-off (its last run R9, record `runs/r9_release.rst`); that flow is kept
outside the build and CI in `eco/release_1_2/` and runs at commit 4e4a603.

**Release 1.1** is release 1.0 with ECO 1, a metal change on the top: the
top checks every input row's length against `s_axis_tlast`, reports a bad
row in STATUS bits 15:12, and ID reads 0x56420002. It is signed off: one
`make signoff` run from a clean clone of commit a1e3f82, run R2 (record
`runs/r2_release.rst`), rebuilt release 1.0, ran ECO 1 on its top and gave
SIGNOFF PASS under the release bars on `vbe_part` (28 passed) and on the
ECO'd top (30 passed), with every own check passing, in 7 h 08 min on 8
threads. ECO 1's metal change is kept outside the build and CI in
`eco/release_1_1/` and runs at commit a1e3f82 (and at 4e4a603).

**Release 1.0** is commit 791cf65, signed off by run R1 (record
`runs/r1_release.rst`).

## Targets and results

Release 2.0's figures, from release run R10 (`make signoff NUM_THREADS=12
SIGNOFF_ARGS=--release SIGNOFF_RECORD=1 TOP_SIGNOFF_JOBS=11
PART_SIGNOFF_JOBS=4`, record `runs/r10_release.rst`), which found the
partition's stages up to date from run P19 and the top's up to its final
stage from run T29, and ran the top's ECO round. Sign-off
figures are on extracted parasitics, setup at the slow corner and hold at
the corner named. Paths through the SRAMs rest on their typical-only views
and are estimates. Release 1.1's figures are in its record R2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.188 GHz at SS and FF | setup +26.4 ps (SS); hold +24.5 ps (SS), +14.5 ps (TT), +6.1 ps (FF); shift the same hold | R10 (P19's database), sign-off |
| Core clock, top | 1.188 GHz at SS and FF | setup -6.7 ps (SS, 3 of 20,297 endpoints, `u_rx` skid path; the distributor path passes); hold +16.6 ps (SS), +6.3 ps (TT), +1.7 ps (FF) | R10, sign-off (miss) |
| Flat timing | no negative slack, skew 100 ps | setup -6.7 ps (SS); hold +16.6 ps (SS), +1.7 ps (FF); shift passes; core_clk skew 105.5 ps (SS), 68.5 ps (FF) over 50,255 registers (T29 before the ECO round: 124.0 and 76.8 ps) | R10, `make flat-timing` (miss) |
| Port skew | 5% of the period (42.1 ps) | partition 5.2 ps; top 27.5 ps | R10, sign-off |
| Clock slew at typical | 60 ps on every register clock pin | partition 35.7 ps; top 102.5 ps on one leaf of 20 registers, 23 pins over | R10, sign-off (miss at the top) |
| Data slew and load | Liberty's limits (0.32 ns) | partition 0 pins over; top 1 pin over (0.352 ns at SS) | R10, sign-off (miss at the top) |
| Function | every output bit equals the model | bench 16 of 16 at the top (the twelve runs with release 1.2's four tests), 15 of 15 in the partition; gate-level runs pass on the synthesized and final netlists | R10, sign-off |
| Equivalence | final netlist against synthesis | both levels pass (top 6 of 6 items but the pending row, now removed) | R10, sign-off |
| Scan | every chain shifts a pattern through | 2 partition chains of 5,168 flops; top chains 8, 9 and 10 of 4,454, 4,454 and 679 flops, each with one buffer at each port | R10, `make scan-shift` |
| Power at the virus window | partition goal 59.53 mW | partition 58.3 mW; whole block 263.1 mW | R10, sign-off `power` |
| Static IR drop | 0.6% partition, 1.8% top, 3% flat | partition 0.423% VDD, 0.373% VSS; top 0.922% on its worse rail; flat 1.353% VDD (u_part3), 1.090% VSS | R10, sign-off `ir`; `make ir-flat` after R10 |
| Power by group | partition 59.53 mW, the top's own cells and SRAMs 30.52 mW | partition 58.30 mW; top's own 29.89 mW (SRAMs 12.49 mW) | R10's power, `make power-groups` after R10 |
| SLVT share | at most 32% of cells | partition 17.5%, top 9.2%, block 16.3% | R10, `make layout-targets` |
| Partition utilization | 52% to the whole percent | 52.01% | R10, `make layout-targets` |
| Die area | release 2.0's outlines | partition 28,394 um2, top 170,492 um2 | R10, sign-off |
| Top channels | at most 12 um | widest 12.0 um | R10, `make layout-targets` |
| Reset bypass | no endpoint behind the last synchronizer stage in shift | 0 endpoints for both resets | R10, `make reset-bypass` |
| Hand-off views | each read back | 43 of 43 checks pass | R10, `make handoff` |
| Spare cells | at most 1% of the cell area | partition 25 groups, 0.629%; top 21 groups, 0.672% | R10, `make part2-spares`, `make top2-spares` |

## Open items

- The top's sign-off misses and the flat skew above, in `signoff/pending`.
  The clock slew and the skew come from one leaf of 20 snapshot registers
  spread over 156 um of the north channel; it needs a buffer level of its
  own or its registers placed together. The setup miss runs through two
  hold buffers of the ECO round.
- The top's DRC, flat IR and power by group ran after R10 on its
  databases (`signoff run signoff/vbe_top_r2.toml --only drc`, `make
  ir-flat`, `make power-groups`), not inside a release run; all pass.
- The release run reused the stages built by development runs P19 (the
  partition, from an empty build folder) and T29 (the top from synthesis),
  because their inputs had not changed; no single run has built release
  2.0 from an empty build folder. T29's top took 2 h 00 min in detailed
  route on 12 threads, and the ECO round's route 27 min after a restart
  (record R10).
- The ECO round's route hits DRT-1231 on
  `gen_lane[1].u_dist.word_entries[336]/SE` at every round so far; the
  route step starts again from the edited database with that instance's
  wires taken off (`flow/common/eco_route_restart.tcl`). Why the router
  refuses that pin after the round's edits is not known.
- The partition's sign-off runs release 1.1's bench (its RTL is release
  1.1's); the four tests of release 1.2's repairs run at the top.
- Release 1.1's open items are in its record R2.

## Build and sign-off

`make signoff` (`scripts/signoff_r2.sh`) builds release 2.0 and signs it
off: ECO 1's and release 1.2's sources (`make eco1-sources`, `make
r12-sources`), the partition to GDS (`make part2-final`) and its views for
the top's layout, the partition's ECO beside the top's flow up to global
route, the partition's final views and the SRAM power views beside the
top's detailed route (so that two detailed routers never run at once), the
top to GDS and its ECO round (`make top2-skew`, which repairs core_clk skew
first), then both levels' sign-off beside the own checks that do not read
them, and flat IR and power by group. `make signoff
SIGNOFF_ARGS=--release` applies the release bars to both sign-off runs;
`SIGNOFF_RECORD=1` writes the top's figures to `runs/signoff.csv` in a run
of their own ahead of its sign-off (the command refuses `--record` beside
`--release`). Each stage runs again only when the content of its inputs
changes (a hash of its input files and of the stage before it), so a run
on a build folder that holds the stages of the same inputs goes straight
to the sign-off. The flow's stages pin `NUM_THREADS` (12 in release 2.0's
runs), so that a run gives the same databases as the last; the sign-off
runs take `PART_SIGNOFF_JOBS` (default 2) and `TOP_SIGNOFF_JOBS` (default
14) cores, which do not change their
results. Each branch of the run writes its own log under
`build/signoff_logs/`. The specification, section Release 2.0, Run time,
gives the budget of a run from an empty build folder.

Own checks on the final databases (each `make` target also runs alone):
the four-state reset check on release 1.2's RTL (`make xcheck`), scan shift
through every chain of both final netlists (`make scan-shift`), spare cells
at both levels (`make part2-spares`, `make top2-spares`), cells by class
(`make cell-classes`), flat timing and core_clk skew across the hierarchy
at SS and FF in `func` and `shift` (`make flat-timing`), the layout targets
(`make layout-targets`), the proof behind the shift mode's reset exception
(`make reset-bypass`), the top's IR sources against its floorplan (`make
bump-sources`), the hand-off views, each read back once (`make handoff`),
flat IR drop per partition instance (`make ir-flat`) and power by group
(`make power-groups`). Their self-tests, each on a bad input, are `make
own-checks-selftest`, `make scan-shift-selftest`, `make ir-flat-selftest`,
`make reset-bypass-selftest`, `make bump-sources-selftest`, `make
sram-views-selftest`, `make spares-selftest`, `make cell-classes-selftest`,
`make scan-order-selftest` and `make handoff-selftest`. The reports in
`runs/reports/` are excerpts of these runs, as written by the commands.

Each level ends in ECO rounds on its final database (`make part2-eco`;
`make top2-skew`; `flow/common/eco.tcl` and `flow/common/eco_route.tcl`,
at the top through `flow/vbe_top_r2/eco_skew.tcl` and
`flow/common/eco_route_restart.tcl`). A round times the routed database with its
extracted parasitics at the slow, typical and fast corners, repairs data
slew and load, setup and hold with margins (setup to +15 ps), buffers
register clock pins over the slew limit, and routes again the nets of new,
moved or resized cells with the clock tree's non-default rules taken off;
the stage fails on any router marker left. At the top the route starts
again from the edited database, with a neighbour's wires taken off, when a
pin loses its last access point. The top is placed, clocked and
routed against the views of the routed partition (`make
part2-build-views`); its ECO rounds, flat timing, sign-off and the hand-off
read the views of the partition after its ECO (`make part2-views`). Each
view is written in a session of its own corner.

Release 2.0 keeps release 1.0's stage scripts (`flow/vbe_part`,
`flow/vbe_top`, `flow/common`) and adds flow files of its own
(`flow/vbe_part_r2`, `flow/vbe_top_r2`, and `flow/common/scan_order.tcl`,
`spare_cells.tcl`, `register_mean.tcl`). Release 1.0's own targets (`make
part-place`, `make top-synth` and the rest of `flow/vbe_part/part.mk` and
`flow/vbe_top/top.mk`) still build release 1.0 in `build/vbe_part` and
`build/vbe_top`; CI runs them through placement and synthesis.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), verification plan (`verification.rst`), integration notes (`integration.rst`), design review table |
| `model/` | bit-exact Python reference model and its self-checks |
| `rtl/` | SystemVerilog, one module per file (release 1.0; later releases are patches in `eco/`) |
| `eco/` | ECO 1's and release 1.2's RTL and bench patches; `eco/release_1_1` and `eco/release_1_2` keep, outside the build, ECO 1's metal change and release 1.2's own top flow |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | self-checking top-level testbench (release 1.0; release 1.2's adds four tests by patch) |
| `tests/` | vectors written by the model, four-state check bench, bad inputs for the self-tests, the chain-order step's test chain |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS settings and hooks per level and release, common hooks |
| `scripts/` | CI and sign-off drivers, floorplan and legality checks, four-state, scan shift, flat timing, layout targets, IR maps and flat IR, SRAM power views, hand-off, reset bypass proof, spare cells, cells by class, power by group, tile density of a routed database |
| `signoff/` | sign-off configuration per level and release, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, IR maps (`runs/ir/`), report excerpts |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
with ORFS in `$FLOW_HOME`, Yosys with slang, Verilator, Icarus Verilog,
SymbiYosys, KLayout and the ASAP7 kit in `$PDK_ROOT`. Only SIGNOFF PASS
counts as signed off.

## Test command

    make test

It writes the SRAM power views and runs the model's self-checks, the
four-state reset check, the testbench through `signoff` on release 1.0's
RTL, and with coverage and mutants on ECO 1's and on release 1.2's RTL
(the last through `signoff/vbe_top_r2.toml`), the sender's rotation proof
and random wait bound with their self-tests, release 1.0's partition
through placement with its floorplan, scan and legality checks, its views,
its top's synthesis and `signoff run --early` on both levels, and the same
for release 2.0: its partition through placement with the floorplan, scan,
legality and spare cell checks, the chain-order step on a small chain with
its self-test, its views, the top's synthesis on release 1.2's RTL and
`signoff run --early` on `signoff/vbe_part_r2.toml` and
`signoff/vbe_top_r2.toml`. A clean clone of commit 83ae920 ran it here in 63 min with `CI_THREADS=8` (34 passed, 0 failed). `.ci/run` installs what it needs
and calls it.

Other targets: `make part2-place`, `make part2-final`, `make part2-eco`,
`make part2-views`, `make top2-grt`, `make top2-final`, `make top2-skew`,
`make xcheck`, `make scan-shift NETLIST=... LEVEL=...`, `make model`.
