# Release 1.1's partition views for release 1.2's top

Generated files. `make part-build-views` wrote them from release 1.1's
routed partition (`6_final.odb`, SHA-1 a6e26dadace8..., the same file in
runs R1 to R7) with `flow/vbe_part/views.tcl`, one OpenROAD session a
corner, in run R7. They are copied here unchanged:

| File | SHA-1 |
|---|---|
| `vbe_part.lef` | 26bc02eb6e48 |
| `vbe_part_slow.lib` | 3fadc7a2f82f |
| `vbe_part_typical.lib` | 159f647a1368 |
| `vbe_part_fast.lib` | 720c515eb32c |
| `vbe_part_slow.insertion` | 3586fc89e15e |
| `vbe_part_typical.insertion` | 58a06c5a8623 |
| `vbe_part_fast.insertion` | a944dfc46530 |

Release 1.2's top is synthesized, placed, clocked and routed against
them (`eco/r12.mk`, `TOP_PART_VIEWS`), so that its flow can start beside
the partition's instead of after it. `make signoff-r12` rebuilds the
partition and its views as before and compares them with these, file by
file (`make r12-part-views-check`); the run fails if any differs. `make
r12-part-views-selftest` shows the comparison failing on a changed and on
a missing file. The top's ECO rounds, sign-off, flat timing and hand-off
read the views of the partition after its ECO, which the run writes.
