#!/usr/bin/env bash
# Full sign-off: both levels to GDS, the sign-off command at each level, then
# our own checks on the final data. Every step runs, and the summary lists
# the ones that failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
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
  signoff run signoff/$level.toml -j $threads 2>&1 | tee "$log"
  tail -1 "$log" | grep -q '^SIGNOFF PASS'
}

# layouts
step "vbe_part to GDS" make part-final NUM_THREADS=$threads
step "vbe_part views for the top's layout" make part-build-views NUM_THREADS=$threads
step "vbe_top to GDS" make top-final TOP_THREADS=$threads NUM_THREADS=$threads
step "vbe_part ECO" make part-eco NUM_THREADS=$threads
step "vbe_part final views" make part-views NUM_THREADS=$threads
step "vbe_top ECO, three rounds" make top-eco3 TOP_THREADS=$threads NUM_THREADS=$threads

# sign-off, the partition first, with the SRAM power views
step "SRAM power views" make sram-views
step "signoff vbe_part" verdict vbe_part
step "top IR sources as floorplanned" make bump-sources
step "signoff vbe_top" verdict vbe_top

# own checks
step "four-state reset check" make xcheck
step "scan shift, vbe_part" make scan-shift LEVEL=vbe_part NETLIST=build/vbe_part/signoff/final.v
step "scan shift, vbe_top" make scan-shift LEVEL=vbe_top NETLIST=build/vbe_top/signoff/final.v \
  PART_NETLIST=build/vbe_part/signoff/final.v
step "flat timing and skew" make flat-timing
step "layout targets" make layout-targets
step "flat IR drop" make ir-flat
step "reset bypass proof" make reset-bypass
step "hand-off views" make handoff

if [ $failed -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
