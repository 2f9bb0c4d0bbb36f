# Shetland-VBE

Shetland-VBE is the variable-radius blur engine of a four-channel UHD
video-effects chip. It takes the frame store's vertical stripes as a 192-bit
AXI4-Stream, runs three horizontal and three vertical box filters per pixel
with a radius that can change from pixel to pixel, and returns the result as a
160-bit AXI4-Stream, with an AHB-Lite register slave on a 400 MHz fabric
clock. Four identical partitions (`vbe_part`, 15 SRAMs each) do the filtering
at one pixel per 1.188 GHz core cycle each, and the top (`vbe_top`, 4 staging
SRAMs) holds the stream ports, the frame-edge clamp and the registers. The
target is ASAP7, and the design is not signed off yet: both levels are placed,
and clock trees, routing and the sign-off run are the next work.

![vbe_top placed, partitions and staging SRAMs grey](runs/vbe_top_place.png)

## Targets and results

Each figure names the run that made it, and each run record in `runs/`
names its commit. "Not measured" means no run has produced the
figure yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, partition placed | 1.188 GHz, WNS >= -42 ps at placement | +11.5 ps, TNS 0 | P2 |
| Core clock, slow corner, top placed | 1.188 GHz, WNS >= -42 ps at placement | +8.5 ps, TNS 0 | T2 |
| Throughput, four partitions | >= 3.96 input pixels per cycle | 4.000 | bench `test=workload` |
| Function | every output bit equals the model | 12 of 12 bench runs pass | bench |
| Coverage | 90% of lines and branches | passes | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | passes; its one survivor changes only a register that no output reads (argued, and seen in simulation of all four lanes; a formal proof did not finish) | signoff `mutants` |
| Gate-level simulation | bench on the synthesized and final netlists | passes on the synthesized netlists of both levels; no final netlist yet | signoff `gatesim` |
| Setup uncertainty | core 25 ps, fabric 75 ps, hold 8 ps | in the SDC, `sdc` passes | signoff `--early` |
| Port budgets | stream 340 ps in, 380 ps out, AHB 1.1 ns | in the SDC, `sdc` passes | signoff `--early` |
| SLVT share | at most 32% of cells | partition 18.0%, top 6.0% | P2, T2 |
| Partition utilization | 52% of the placeable area | 46.6% placed, 51.9% with tree and hold allowance | P2 |
| Top channels | at most 12 um | 10 to 12 um | T1 |
| Core clock skew across the hierarchy | 100 ps | not measured (no top clock tree yet) | |
| Static IR drop at 1.25 x virus power | 3% (0.6% partition, 1.8% top) | not measured | |
| Cells | about 22,000 per partition, 11,000 in the top | 48,875 per partition, 29,022 in the top | P1, T2 |

## Open items

- A trial route of the partition, by hand with the stock clock tree, had no
  router violations and +22.4 ps setup, +17.4 ps hold at the slow corner on
  extracted parasitics (run P4). The flow's own route stages are not written.
- No clock tree at the top, no routing, GDS or hand-off views yet, so no
  sign-off run beyond lock, design, bench, coverage, mutants and the early
  constraint checks. `make signoff` is not written yet.
- The cell counts are about twice the plan (see the specification, section
  Cell counts at first synthesis). Both stay under sign-off's size limit.
- The partition views that the top uses come from the placed partition
  without a clock tree, so the top's timing is an estimate.
- Figures that rest on the SRAMs' typical-only views are estimates.
- `signoff/pending` lists each known miss with its figure.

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
| `scripts/` | CI driver, floorplan and legality checks, four-state and scan shift checks |
| `signoff/` | sign-off configuration per level, locked limits, pending list |
| `runs/` | run table, run records and layout pictures |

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
