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

The design is not signed off. Both levels are routed to GDS and have been
through a whole sign-off run, and both are SIGNOFF OPEN. The partition
(run P8) misses by small amounts on four items: IR at SRAM clock buffers
on its north edge, one scan link 1.0 ps short of hold at the fast corner,
20 slew pins behind one buffer and clock slew on one gated branch. The
top (run T7), built from P8's own views on the redesigned clock trunk and
power grid, passes IR, port skew, equivalence and DRC and LVS, and misses
setup by 31.6 ps on the write inputs of one staging SRAM, hold on one scan
link and clock slew on 7 pins. Flat clock skew (93.5 ps) and flat IR at
1.25 times the virus power (1.93%) now pass. Every miss stands in
`signoff/pending` with its figure. No release has been made.

![vbe_top routed, four partitions and the centre region](runs/vbe_top_routed.png)

## Targets and results

Each figure names the run that made it, and each run record in `runs/`
names its commit. Sign-off figures are on extracted parasitics, setup at
the slow corner and hold at the corner named. Paths through the SRAMs rest
on their typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.188 GHz at SS and FF | setup +22.0 ps (SS), hold -1.0 ps (FF, one scan link), +6.4 ps (TT), +13.0 ps (SS); shift the same hold | P8, sign-off |
| Core clock, top | 1.188 GHz at SS and FF | setup -31.6 ps (SS, 71 write inputs of the staging SRAM u_out1), hold -15.6 ps (SS), -11.3 ps (FF) on one scan link; shift the same hold (T3: setup -7.6 ps, hold -18.8 ps on 251 SRAM inputs) | T7, sign-off |
| Flat timing across the hierarchy | no negative slack | setup -32.2 ps (SS), hold -16.3 ps (SS) and -11.3 ps (FF) in func; shift passes (hold +7.0 ps SS, +0.7 ps FF) | T7 with P8, `make flat-timing` |
| Core clock skew across the hierarchy | 100 ps | 93.5 ps (SS), 67.6 ps (FF) over 50,226 registers (T3: 194 and 158 ps) | T7 with P8, `make flat-timing` |
| Port skew | 5% of the period (42.1 ps) | partition 25.8 ps; top 41.4 ps (T3: 59.4 ps) | P8, T7 |
| Throughput, four partitions | >= 3.96 input pixels per cycle | 4.000 | bench `test=workload` |
| Function | every output bit equals the model | 12 of 12 bench runs pass, on RTL and final netlists | P8, sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.5% of branches | P8, sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20; the two control survivors act only inside a reset shorter than the specification allows (verification plan, section Mutants) | P8, V1 |
| Static IR drop at 1.25 x virus power | 3% (0.6% partition, 1.8% top) | partition 0.851% VDD (SRAM clock buffer at the north edge), 0.382% VSS; top 0.884% VDD, 0.694% VSS (T3: 6.32%, 6.01%); flat 1.930% VDD, 1.119% VSS (P6 and T3 maps: 8.37%, 7.92%) | P8, T7, `make ir-flat` |
| Power at the virus window | . | partition 59.5 mW (SRAMs at 1.5 and 1.0 mW, 21.2 mW of macros); whole block 268.5 mW with the four partitions at 59.5 mW each | P8, T7, sign-off `power` |
| SLVT share | at most 32% of cells | partition 16.8%, top 6.8%, whole block 15.2% | P8, T7, `make layout-targets` |
| Partition utilization | 52% to the whole percent | 51.71% | P8, `make layout-targets` |
| Die area | at most 29,550 um2 (partition), 177,000 um2 (top) | 29,268 um2; top 175,115 um2 | P8, T7 |
| Top channels | at most 12 um | widest 12.0 um | T7, `make layout-targets` |
| Hold buffers | . | partition 3,864 (P6: 7,017); top 5,806 at the tree and 377 at global route, none at SRAM inputs, 5,445 on scan inputs (T3: 11,861) | P8, T7 |
| Scan | every chain shifts a pattern through | 2 partition chains pass on P8's netlist; 11 top chains on T7's | P8, T7, `make scan-shift` |
| DRC, LVS, routing | deck and router clean | partition clean; top router clean (0 after 7 passes), DRC (364 of 1,818 windows), LVS and routing pass | P8, T7 |
| Cells | about 22,000 per partition, 11,000 in the top | 48,246 per partition, 29,014 in the top at synthesis | P8, T7 |

## Open items

- Partition (P8): IR drop of 0.851% at SRAM clock buffers that stand
  beside their macros' clock pins at the north edge, hold -1.0 ps at the
  fast corner on one scan link, 20 pins over the slew limit behind one
  placement buffer, and clock slew of 69.5 ps on one gated branch. The ECO
  stage made all four repairs (run P9), but its route passes left 5 router
  markers on its own nets, so no database was written.
- Top (T7): setup -31.6 ps on the write inputs of the staging SRAM u_out1,
  which is clocked 127 ps before the mean register arrival at the slow
  corner against the 90 ps planned; hold -15.6 ps on one scan link; clock
  slew of 70.1 ps on 7 register clock pins of one gated leaf. The fixes (a
  later spine stage for the SRAM's tap, a delay cell, a leaf buffer) need
  an ECO on the routed top, not run in this pass.
- Flat timing carries the same misses across the hierarchy (setup
  -32.2 ps, hold -16.3 ps).
- The cell counts are about twice the plan (see the specification, section
  Cell counts at first synthesis). Both stay under sign-off's size limit.
- The RTL is frozen at commit 545b246, with one change since for the top's
  scan wiring (see the specification, section RTL freeze).

## Build and sign-off

`make signoff` rebuilds both levels from a clean checkout to GDS (about
four hours on 8 threads), writes the SRAM power views (`make sram-views`),
runs `signoff run` on `vbe_part` and then `vbe_top`, and then our own
checks: the four-state reset check, the scan shift through every chain of
both final netlists, flat timing and skew (`make flat-timing`), the layout
targets (`make layout-targets`), flat IR drop per partition instance
(`make ir-flat`), the proof behind the shift mode's reset exception (`make
reset-bypass`), the top's IR sources against its floorplan (`make
bump-sources`) and the hand-off views of both levels, each read back once
(`make handoff`). The self-tests of our own checks, each on a bad input,
are `make own-checks-selftest`, `make scan-shift-selftest`, `make
ir-flat-selftest`, `make reset-bypass-selftest`, `make
bump-sources-selftest`, `make sram-views-selftest` and `make
handoff-selftest`. The reports in `runs/reports/` are excerpts of these
runs, as written by the commands.

The partition's ECO stage (`make part-eco`, then `make part-views
PART_VIEWS_STAGE=eco`) takes the final database with its extracted
parasitics at the slow, typical and fast corners, repairs data slew, setup
and hold, buffers register clock pins over the slew limit, moves SRAM clock
buffers off the outer rows, and routes the changed nets again in a session
of its own (`flow/vbe_part/eco.tcl`, `flow/vbe_part/eco_route.tcl`). It
fails if a router marker is left on a net or cell that it changed. It is
not yet in the default path: in run P9 its two route passes over the whole
partition left 5 markers on its own nets, beside about 800 M1 and M2
spacing markers that the router reports on the unchanged routed database
with no edit at all.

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
| `scripts/` | CI and sign-off drivers, floorplan and legality checks, four-state, scan shift, flat timing, layout targets, IR maps and flat IR, SRAM power views, hand-off, reset bypass proof |
| `signoff/` | sign-off configuration per level, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, IR maps (`runs/ir/`), report excerpts |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
with ORFS in `$FLOW_HOME`, Yosys with slang, Verilator, Icarus Verilog,
KLayout and the ASAP7 kit in `$PDK_ROOT`. Only SIGNOFF PASS counts as signed
off.

## Test command

    make test

It writes the SRAM power views and runs the model's self-checks, the
four-state reset check, the testbench with coverage and mutants through
`signoff`, the partition flow through placement with its floorplan, scan
and legality checks, the partition views, the top's synthesis, and
`signoff run --early` on both levels. `.ci/run` installs what it needs and
calls it.

Other targets: `make part-place`, `make part-grt`, `make part-views`,
`make top-place`, `make top-grt`, `make xcheck`, `make scan-shift
NETLIST=... LEVEL=...`, `make model`.
