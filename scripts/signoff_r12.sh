#!/usr/bin/env bash
# Release 1.2 sign-off: release 1.1's partition rebuilt to GDS on release
# 1.0's 8 threads, a new run of the top on the repaired RTL, the sign-off
# command on both, then our own checks on the final data. Every step runs, and the summary lists the ones that failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=8
top_threads=${NUM_THREADS:-8}
# extra arguments for both sign-off runs: SIGNOFF_ARGS=--release applies
# the release bars, which compare the figures with runs/signoff.csv. The
# command refuses --record beside --release, so the record is written in a
# run of its own (SIGNOFF_RECORD below).
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
passed=0
failed=0
failures=()
mkdir -p build/signoff_logs

source scripts/run_steps.sh

# The top's flow stages and ECO rounds run OpenROAD with the jemalloc
# allocator (flow/common/openroad_jemalloc.sh): less processor time and
# memory in detailed routing. The partition's stages keep the C library's.
top_openroad=OPENROAD_EXE=$PWD/flow/common/openroad_jemalloc.sh

# The sign-off checks' results do not depend on their number of cores (the
# flow's stages do). The top's sign-off runs when nothing but the light own
# checks runs beside it, so it takes ECO_SIGNOFF_JOBS cores (default 14 of
# this machine's 15): its DRC windows are single-threaded jobs, and they are
# most of its time.
eco_signoff_jobs=${ECO_SIGNOFF_JOBS:-14}

# layouts
# The partition's ECO runs beside the top's flow up to global routing, and
# its views and sign-off beside the top's detailed routing, so that the two
# detailed routers (about 20 and 24 GB) never run at once. The top is laid
# out on the views of the partition before its ECO and is timed on the
# views after it from its own ECO on. Release 1.0's stages run exactly as
# in its release run, so that they give the same databases.
step "vbe_part to GDS" make part-final NUM_THREADS=$threads
step "vbe_part views for the top's layout" make part-build-views NUM_THREADS=$threads

partition_eco() {
  step "vbe_part ECO" make part-eco NUM_THREADS=$threads
}
branch partition_eco partition_eco

step "release 1.2 sources" make r12-sources
step "vbe_top 1.2 to global route" env $top_openroad make r12-top-grt R12_TOP_THREADS=$top_threads
join_branches

partition_signoff() {
  step "vbe_part final views" make part-views NUM_THREADS=$threads
  step "SRAM power views" make sram-views
  step "signoff vbe_part" verdict vbe_part
}
branch partition_signoff partition_signoff
step "vbe_top 1.2 to GDS" env $top_openroad make r12-top-final R12_TOP_THREADS=$top_threads
join_branches

step "vbe_top 1.2 ECO, three rounds" env $top_openroad make r12-top-eco3 R12_TOP_THREADS=$top_threads

r12_final=build/r12/vbe_top/signoff/final
r12_config=signoff/vbe_top_r12.toml
r12_checks=build/own_checks_r12
step "top IR sources as floorplanned" make bump-sources TOP_CONFIG=$r12_config \
  TOP_BUMPS=build/r12/vbe_top/bumps.toml
# SIGNOFF_RECORD=1 writes the top's first record rows in a run of their own
# ahead of its sign-off, for a run whose release bars have no rows to compare.
r12_signoff() {
  if [ -n "${SIGNOFF_RECORD:-}" ]; then
    step "signoff vbe_top_r12 record" signoff run signoff/vbe_top_r12.toml -j $eco_signoff_jobs \
      --record --only bench,size,layout,timing --out build/signoff/vbe_top_r12_record
  fi
  step "signoff vbe_top_r12" verdict vbe_top_r12 $eco_signoff_jobs
}
branch r12_signoff r12_signoff
step "four-state reset check, release 1.2 RTL" make xcheck XCHECK_RTL=build/r12/src/rtl \
  XCHECK_WORK=$r12_checks/xcheck
step "scan shift, vbe_part" make scan-shift LEVEL=vbe_part NETLIST=build/vbe_part/signoff/final.v
step "scan shift, vbe_top 1.2" make scan-shift LEVEL=vbe_top NETLIST=$r12_final.v \
  PART_NETLIST=build/vbe_part/signoff/final.v SCAN_SHIFT_WORK=$r12_checks/scan_shift/vbe_top
step "flat timing and skew" make flat-timing TOP_FINAL=$r12_final OWN_CHECKS=$r12_checks
step "layout targets" make layout-targets TOP_FINAL=$r12_final OWN_CHECKS=$r12_checks
step "reset bypass proof" make reset-bypass TOP_FINAL=$r12_final OWN_CHECKS=$r12_checks
step "hand-off views" make handoff TOP_FINAL=$r12_final HANDOFF=build/handoff_r12
join_branches

step "flat IR drop" make ir-flat TOP_FINAL=$r12_final TOP_CONFIG=$r12_config OWN_CHECKS=$r12_checks

if [ $failed -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
printf 'total time %d h %02d min (%d s)\n' $((SECONDS / 3600)) $((SECONDS % 3600 / 60)) $SECONDS
[ $failed -eq 0 ]
