#!/usr/bin/env bash
# Release 1.1 sign-off: release 1.0 rebuilt to GDS, ECO 1 on its top, the
# sign-off command on the partition and the ECO'd top, then our own checks
# on the final data. Every step runs, and the summary lists the ones that failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
# extra arguments for both sign-off runs: SIGNOFF_ARGS="--release --record"
# applies the release bars and writes the figures to runs/signoff.csv
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
passed=0
failed=0
failures=()
mkdir -p build/signoff_logs

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# SIGNOFF OPEN exits 0 but is not signed off, so the verdict line decides
# The sign-off checks' results do not depend on their number of cores (the
# flow's stages do, and keep NUM_THREADS). The ECO'd top's sign-off runs
# when nothing but the light own checks runs beside it, so it takes
# ECO_SIGNOFF_JOBS cores (default 14 of this machine's 15): its DRC windows
# are single-threaded jobs, and they are most of its time.
eco_signoff_jobs=${ECO_SIGNOFF_JOBS:-14}
verdict() {
  local level=$1
  local jobs=${2:-$threads}
  local log=build/signoff_logs/$level.log
  signoff run signoff/$level.toml -j $jobs "${signoff_args[@]}" 2>&1 | tee "$log"
  tail -1 "$log" | grep -q '^SIGNOFF PASS'
}

# steps in the background
# A branch runs its steps in a subshell with its own log; its counts join
# the run's when it is waited for.
branches=()
branch() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  echo "=== branch $name started, log $log"
  (
    passed=0
    failed=0
    failures=()
    "$@" > "$log" 2>&1
    printf '%s\n' "$passed" "$failed" "${failures[@]}" > "$log.result"
  ) &
  branches+=("$!|$name|$log")
}

join_branches() {
  local entry pid name log result
  for entry in "${branches[@]}"; do
    IFS='|' read -r pid name log <<< "$entry"
    wait "$pid"
    cat "$log"
    if [ -s "$log.result" ]; then
      mapfile -t result < "$log.result"
      passed=$((passed + result[0]))
      failed=$((failed + result[1]))
      failures+=("${result[@]:2}")
    else
      failed=$((failed + 1))
      failures+=("branch $name: no result")
    fi
    echo "=== branch $name joined"
  done
  branches=()
}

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

# ECO 1 sources, logic and synthesis, which need no layout
eco1_sources() {
  step "ECO 1 sources" make eco1-sources
  step "ECO 1 logic" make eco1-logic
  step "ECO 1 synthesis" make eco1-synth TOP_THREADS=$threads NUM_THREADS=$threads
}
branch eco1_sources eco1_sources
step "vbe_top to global route" make top-grt TOP_THREADS=$threads NUM_THREADS=$threads
join_branches

partition_signoff() {
  step "vbe_part final views" make part-views NUM_THREADS=$threads
  step "SRAM power views" make sram-views
  step "signoff vbe_part" verdict vbe_part
}
branch partition_signoff partition_signoff
step "vbe_top to GDS" make top-final TOP_THREADS=$threads NUM_THREADS=$threads
join_branches

step "vbe_top ECO, three rounds" make top-eco3 TOP_THREADS=$threads NUM_THREADS=$threads

# ECO 1 on release 1.0's final top, into build/vbe_top_eco1/signoff
step "vbe_top ECO 1" make top-eco1 TOP_THREADS=$threads NUM_THREADS=$threads

# The ECO'd top's sign-off, and beside it the own checks that do not read
# it. Their reports go to folders of their own, so that release 1.0's stay.
eco1_final=build/vbe_top_eco1/signoff/final
eco1_config=signoff/vbe_top_eco1.toml
eco1_checks=build/own_checks_eco1
step "top IR sources as floorplanned" make bump-sources TOP_CONFIG=$eco1_config
eco1_signoff() {
  step "signoff vbe_top_eco1" verdict vbe_top_eco1 $eco_signoff_jobs
}
branch eco1_signoff eco1_signoff
step "four-state reset check, patched RTL" make xcheck XCHECK_RTL=build/vbe_top_eco1/src/rtl \
  XCHECK_WORK=$eco1_checks/xcheck
step "scan shift, vbe_part" make scan-shift LEVEL=vbe_part NETLIST=build/vbe_part/signoff/final.v

step "scan shift, vbe_top ECO 1" make scan-shift LEVEL=vbe_top NETLIST=$eco1_final.v \
  PART_NETLIST=build/vbe_part/signoff/final.v SCAN_SHIFT_WORK=$eco1_checks/scan_shift/vbe_top
step "flat timing and skew" make flat-timing TOP_FINAL=$eco1_final OWN_CHECKS=$eco1_checks
step "layout targets" make layout-targets TOP_FINAL=$eco1_final OWN_CHECKS=$eco1_checks
step "reset bypass proof" make reset-bypass TOP_FINAL=$eco1_final OWN_CHECKS=$eco1_checks
step "hand-off views" make handoff TOP_FINAL=$eco1_final HANDOFF=build/handoff_eco1
join_branches

# flat IR reads both levels' sign-off maps
step "flat IR drop" make ir-flat TOP_FINAL=$eco1_final TOP_CONFIG=$eco1_config OWN_CHECKS=$eco1_checks

if [ $failed -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
printf 'total time %d h %02d min (%d s)\n' $((SECONDS / 3600)) $((SECONDS % 3600 / 60)) $SECONDS
[ $failed -eq 0 ]
