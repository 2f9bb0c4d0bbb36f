#!/usr/bin/env bash
# Full sign-off: both levels to GDS, the sign-off command at each level, then
# our own checks on the final data. Every step runs, and the summary lists
# the ones that failed.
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
verdict() {
  local level=$1
  local log=build/signoff_logs/$level.log
  signoff run signoff/$level.toml -j $threads "${signoff_args[@]}" 2>&1 | tee "$log"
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
# views after it from its own ECO on.
step "vbe_part to GDS" make part-final NUM_THREADS=$threads
step "vbe_part views for the top's layout" make part-build-views NUM_THREADS=$threads

partition_eco() {
  step "vbe_part ECO" make part-eco NUM_THREADS=$threads
}
branch partition_eco partition_eco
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

# the top's sign-off, and beside it the own checks that do not read it
step "top IR sources as floorplanned" make bump-sources
top_signoff() {
  step "signoff vbe_top" verdict vbe_top
}
branch top_signoff top_signoff
step "four-state reset check" make xcheck
step "scan shift, vbe_part" make scan-shift LEVEL=vbe_part NETLIST=build/vbe_part/signoff/final.v
step "scan shift, vbe_top" make scan-shift LEVEL=vbe_top NETLIST=build/vbe_top/signoff/final.v \
  PART_NETLIST=build/vbe_part/signoff/final.v
step "flat timing and skew" make flat-timing
step "layout targets" make layout-targets
step "reset bypass proof" make reset-bypass
step "hand-off views" make handoff
join_branches

# flat IR reads both levels' sign-off maps
step "flat IR drop" make ir-flat

if [ $failed -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
