#!/usr/bin/env bash
# Release 2.0 sign-off: both levels built to GDS from the patched RTL (the
# partition's from ECO 1's patches, the top's from release 1.2's), their
# ECO stages, the sign-off command on both, then our own checks on the final
# data. Every step runs, and the summary lists the ones that failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-12}
# extra arguments for both sign-off runs: SIGNOFF_ARGS=--release applies the
# release bars, which compare the figures with runs/signoff.csv. The command
# refuses --record beside --release, so SIGNOFF_RECORD=1 writes the top's
# figures in a run of their own ahead of its sign-off (below).
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
passed=0
failed=0
failures=()
mkdir -p build/signoff_logs

source scripts/run_steps.sh

# The sign-off checks' results do not depend on their number of cores (the
# flow's stages do, and keep NUM_THREADS). The top's sign-off runs when
# nothing but the light own checks runs beside it, so it takes
# TOP_SIGNOFF_JOBS cores (default 14 of this machine's 15): its DRC windows
# are single-threaded jobs, and they are most of its time.
top_signoff_jobs=${TOP_SIGNOFF_JOBS:-14}
# The partition's sign-off runs beside the top's on the cores that it leaves
# (PART_SIGNOFF_JOBS, default 2).
part_signoff_jobs=${PART_SIGNOFF_JOBS:-2}
# the top's ECO round, with the core_clk skew repair first (specification,
# section Release 2.0, Clock skew)
top_eco_target=${TOP_ECO_TARGET:-top2-skew}

# layouts
# The partition's ECO runs beside the top's flow up to global routing, and
# its final views beside the top's detailed routing, so that two detailed
# routers never run at once. Its sign-off runs beside the top's. Release
# 2.0's stages pin NUM_THREADS (12), so that a run gives the same databases
# as the last.
step "ECO 1 sources" make eco1-sources
step "release 1.2 sources" make r12-sources
step "vbe_part 2.0 to GDS" make part2-final NUM_THREADS=$threads
step "vbe_part 2.0 views for the top's layout" make part2-build-views NUM_THREADS=$threads

partition_eco() {
  step "vbe_part 2.0 ECO" make part2-eco NUM_THREADS=8
}
branch partition_eco partition_eco
step "vbe_top 2.0 to global route" make top2-grt NUM_THREADS=$threads
join_branches

partition_views() {
  step "vbe_part 2.0 final views" make part2-views NUM_THREADS=8
  step "SRAM power views" make sram-views
}
branch partition_views partition_views
step "vbe_top 2.0 to GDS" make top2-final NUM_THREADS=$threads
join_branches

step "vbe_top 2.0 ECO" make $top_eco_target NUM_THREADS=$threads

# both levels' sign-off, and beside them the own checks that do not read it
part_final=build/r2/vbe_part/signoff/final
top_final=build/r2/vbe_top/signoff/final
top_config=signoff/vbe_top_r2.toml
checks=build/r2/own_checks
step "top IR sources as floorplanned" make bump-sources TOP_CONFIG=$top_config TOP_BUMPS=build/r2/vbe_top/bumps.toml
top_signoff() {
  if [ -n "${SIGNOFF_RECORD:-}" ]; then
    step "signoff vbe_top_r2 record" signoff run signoff/vbe_top_r2.toml -j $top_signoff_jobs \
      --record --only bench,size,layout,timing,power --out build/signoff/vbe_top_r2_record
  fi
  step "signoff vbe_top_r2" verdict vbe_top_r2 $top_signoff_jobs
}
branch top_signoff top_signoff
partition_signoff() {
  step "signoff vbe_part_r2" verdict vbe_part_r2 $part_signoff_jobs
}
branch partition_signoff partition_signoff
step "four-state reset check, release 1.2 RTL" make xcheck XCHECK_RTL=build/r12/src/rtl \
  XCHECK_WORK=$checks/xcheck
step "scan shift, vbe_part 2.0" make scan-shift LEVEL=vbe_part NETLIST=$part_final.v \
  SCAN_SHIFT_WORK=$checks/scan_shift/vbe_part
step "scan shift, vbe_top 2.0" make scan-shift LEVEL=vbe_top NETLIST=$top_final.v \
  PART_NETLIST=$part_final.v SCAN_SHIFT_WORK=$checks/scan_shift/vbe_top
step "spare cells, vbe_part 2.0" make part2-spares PART2_SPARE_DB=$part_final.odb
step "spare cells, vbe_top 2.0" make top2-spares TOP2_SPARE_DB=$top_final.odb
step "cells by class" make cell-classes CLASS_PART=$part_final.odb CLASS_TOP=$top_final.odb OWN_CHECKS=$checks
step "flat timing and skew" make flat-timing TOP_FINAL=$top_final PART_FINAL=$part_final OWN_CHECKS=$checks
step "layout targets" make layout-targets TOP_FINAL=$top_final PART_FINAL=$part_final OWN_CHECKS=$checks
step "reset bypass proof" make reset-bypass TOP_FINAL=$top_final OWN_CHECKS=$checks \
  RESET_PART_LIBERTY=build/r2/vbe_part/views/vbe_part_slow.lib
step "hand-off views" make handoff TOP_FINAL=$top_final PART_FINAL=$part_final HANDOFF=build/r2/handoff
join_branches

# flat IR reads both levels' sign-off maps, and the power groups their power
step "flat IR drop" make ir-flat TOP_FINAL=$top_final PART_FINAL=$part_final TOP_CONFIG=$top_config \
  PART_IR=build/signoff/vbe_part_r2/ir OWN_CHECKS=$checks
step "power by group" make power-groups CLASS_PART=$part_final.odb CLASS_TOP=$top_final.odb OWN_CHECKS=$checks

if [ $failed -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
printf 'total time %d h %02d min (%d s)\n' $((SECONDS / 3600)) $((SECONDS % 3600 / 60)) $SECONDS
[ $failed -eq 0 ]
