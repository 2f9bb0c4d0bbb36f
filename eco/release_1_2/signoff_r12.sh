#!/usr/bin/env bash
# Release 1.2 sign-off: release 1.1's partition rebuilt to GDS on release
# 1.0's 8 threads, a new run of the top on the repaired RTL beside it, the
# sign-off command on both, then our own checks on the final data. Every
# step runs, and the summary lists the ones that failed.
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
# The partition and the top are laid out side by side. The partition's
# chain (release 1.0's stages, exactly as in its release run, so that they
# give release 1.1's databases) runs in a branch: to GDS, its views,
# checked equal to the ones that the top is built on (eco/r12_part_views),
# its ECO, its final views and its sign-off. The top's flow starts at once
# on the committed views; its detailed route runs beside the partition's
# and its ECO's on route_threads threads, so that the two routers fit the
# machine's memory together. The top's final stage reads the partition's
# GDS after its ECO, and its ECO rounds the partition's final views: each
# waits for the partition's chain to mark that step done.
route_threads=${R12_ROUTE_THREADS:-8}
sync=build/signoff_logs/r12_sync
rm -rf "$sync"
mkdir -p "$sync"

# a step of the partition's chain; the chain stops at the first failure
partition_step() {
  local before=$failed
  step "$@"
  if [ "$failed" -gt "$before" ]; then
    touch "$sync/stopped"
    return 1
  fi
}

partition_chain() {
  partition_step "vbe_part to GDS" make part-final NUM_THREADS=$threads || return
  partition_step "vbe_part views for the top's layout" make part-build-views NUM_THREADS=$threads || return
  partition_step "vbe_part views equal those of release 1.2's top" make r12-part-views-check || return
  partition_step "vbe_part ECO" make part-eco NUM_THREADS=$threads || return
  touch "$sync/part_eco"
  partition_step "vbe_part final views" make part-views NUM_THREADS=$threads || return
  touch "$sync/part_views"
  step "SRAM power views" make sram-views
  step "signoff vbe_part" verdict vbe_part
}

# wait for a mark of the partition's chain; fails if the chain stopped
await() {
  local mark=$1
  until [ -e "$sync/$mark" ]; do
    if [ -e "$sync/stopped" ]; then
      echo "the partition's chain stopped before $mark"
      return 1
    fi
    sleep ${R12_AWAIT_SECONDS:-30}
  done
}

# a command once the partition's chain has marked a step done
after() {
  local mark=$1
  shift
  await "$mark" && "$@"
}

branch partition_chain partition_chain

step "release 1.2 sources" make r12-sources
step "release 1.2 top stage inputs" make r12-inputs-check
step "vbe_top 1.2 to global route" env $top_openroad make r12-top-grt R12_TOP_THREADS=$top_threads
step "vbe_top 1.2 detailed route" env $top_openroad make r12-top-route R12_TOP_THREADS=$route_threads
step "vbe_top 1.2 to GDS" after part_eco env $top_openroad make r12-top-final R12_TOP_THREADS=$top_threads
step "vbe_top 1.2 ECO, three rounds" after part_views env $top_openroad make r12-top-eco3 R12_TOP_THREADS=$top_threads
join_branches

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
