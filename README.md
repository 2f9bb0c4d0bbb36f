# Shetland-VBE

Shetland-VBE is the variable-radius blur engine of a four-channel UHD
video-effects chip. It takes the frame store's vertical stripes as a 192-bit
AXI4-Stream, runs three horizontal and three vertical box filters per pixel
with a radius that can change from pixel to pixel, and returns the result as a
160-bit AXI4-Stream, with an AHB-Lite register slave on a 400 MHz fabric
clock. Four identical partitions (`vbe_part`, 15 SRAMs each) do the filtering
at one pixel per 1.188 GHz core cycle each, and the top (`vbe_top`, 4 staging
SRAMs) holds the stream ports, the frame-edge clamp and the registers. The
target is ASAP7. Both levels have been taken through the flow to GDS and
through a whole sign-off run once. The design is not signed off: the
partition is SIGNOFF OPEN with two small misses, and the top is SIGNOFF
OPEN with the misses listed below and in `signoff/pending`.

![vbe_top routed, four partitions and the centre region](runs/vbe_top_routed.png)

## Targets and results

Each figure names the run that made it, and each run record in `runs/`
names its commit. Sign-off figures are at the slow corner (setup) or the
corner named, on extracted parasitics. Paths through the SRAMs rest on
their typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.188 GHz at SS and FF | setup +27.5 ps, hold +5.5 ps (FF) | P6, sign-off |
| Core clock, top | 1.188 GHz at SS and FF | setup -7.6 ps (1 endpoint), hold -10.5 ps (SS), -18.8 ps (FF, 251 SRAM write inputs) | T3, sign-off |
| Flat timing across the hierarchy | no negative slack | setup -7.6 ps, hold -10.5 ps (SS), -18.8 ps (FF) in func; hold -16.3 ps in shift | T3, `make flat-timing` |
| Core clock skew across the hierarchy | 100 ps | 194 ps (SS), 158 ps (FF) | T3, `make flat-timing` |
| Throughput, four partitions | >= 3.96 input pixels per cycle | 4.000 | bench `test=workload` |
| Function | every output bit equals the model | 12 of 12 bench runs pass, on RTL and final netlists | P6, T3, sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | passes, in CI | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | partition 100% and 90%, top passes | P6, T3 |
| Static IR drop at 1.25 x virus power | 3% (0.6% partition, 1.8% top) | partition 0.373% VDD, 0.322% VSS; top 6.32% VDD, 6.01% VSS with the partitions' power | P6, T3, sign-off `ir` |
| SLVT share | at most 32% of cells | partition 15.7%, top 5.0%, whole block 14.0% | P6, T3, `make layout-targets` |
| Partition utilization | 52% of the placeable area | 52.1% | P6, `make layout-targets` |
| Top channels | at most 12 um | widest 12.0 um | T3, `make layout-targets` |
| Scan | every chain shifts a pattern through | 2 partition and 11 top chains pass on the final netlists | P6, T3, `make scan-shift` |
| DRC, LVS, routing | deck and router clean | 0 router violations, DRC and LVS pass at both levels | P6, T3 |
| Cells | about 22,000 per partition, 11,000 in the top | 48,875 per partition, 29,022 in the top at synthesis | P1, T2 |

The SRAMs' Liberty power is 3.34 mW for each 256x64 and 6.53 mW for each
128x64, above the 1.5 and 1.0 mW that the requirements give for IR
analysis, so the partition's drop is read at a higher power than asked
(macros 59.7 of 95.4 mW), and no macro power is added.

## Open items

- Partition: one scan chain end is clocked 43.1 ps before the mean of the
  port registers (42.1 ps allowed), and three constant nets break the slew
  limit (131 pins, 0.53 ns). An ECO stage for both (`make part-eco`)
  stopped in detailed routing (run P7).
- Top: hold and setup misses of 5 to 19 ps, the top's own tree spreading
  194 ps along the strip, port skew, clock slew on 15 hclk registers, IR
  drop of 6.3% where the partitions' current enters the top's grid and in
  row stubs beside the staging SRAMs,
  and the partition's scan inputs, which the RTL ties low and layout
  stitches. The crossings and unread inputs were listed after the whole
  run and pass in runs of their own.
  The top was built against the P5 partition views, so sign-off finds the
  P6 LEF different.
- Partition utilization is 0.1 point over its target.
- The cell counts are about twice the plan (see the specification, section
  Cell counts at first synthesis). Both stay under sign-off's size limit.
- The RTL is frozen at commit 545b246 (see the specification, section RTL
  freeze).
- `signoff/pending` lists each known miss with its figure.

## Build and sign-off

`make signoff` rebuilds both levels from a clean checkout to GDS (about
four hours on 8 threads), runs `signoff run` on `vbe_part` and then
`vbe_top`, and then our own checks: the four-state reset check, the scan
shift through every chain of both final netlists, flat timing and skew
(`make flat-timing`), and the layout targets (`make layout-targets`). The
self-tests of our own checks, each on a bad input, are `make
own-checks-selftest` and `make scan-shift-selftest`. The reports in
`runs/reports/` are excerpts of these runs, as written by the commands.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review table |
| `model/` | bit-exact Python reference model and its self-checks |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | vectors written by the model, four-state check bench |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS settings and hooks per level, common hooks |
| `scripts/` | CI and sign-off drivers, floorplan and legality checks, four-state, scan shift, flat timing, layout-target and IR map scripts |
| `signoff/` | sign-off configuration per level, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, IR maps (`runs/ir/`, before and after), report excerpts |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
with ORFS in `$FLOW_HOME`, Yosys with slang, Verilator, Icarus Verilog,
KLayout and the ASAP7 kit in `$PDK_ROOT`. Only SIGNOFF PASS counts as signed
off.

## Test command

    make test

It runs the model's self-checks, the four-state reset check, the testbench
with coverage and mutants through `signoff`, the partition flow through
placement with its floorplan, scan and legality checks, the partition views,
the top's synthesis, and `signoff run --early` on both levels. `.ci/run`
installs what it needs and calls it.

Other targets: `make part-place`, `make part-views`, `make top-place`,
`make xcheck`, `make scan-shift NETLIST=... LEVEL=...`, `make model`.
