#!/usr/bin/env bash
# Landing checks: model, bench, partition through global placement, early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

source scripts/run_steps.sh

# signoff exits 0 on PASS, OPEN and PARTIAL; anything else fails the step
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

mkdir -p build/ci

step "reference model" make model
step "four-state reset check" make xcheck
# Release 1.0's RTL and bench are frozen, and its coverage and mutants were
# signed off in run R1. Coverage and mutants follow the patched RTL of ECO 1.
step "bench on the RTL" signoff_step build/ci/bench.log run signoff/vbe_top.toml --only lock,design,bench -j ${CI_THREADS:-8} --out build/signoff/ci_bench
step "ECO 1 sources" make eco1-sources
step "four-state reset check, ECO 1 RTL" make xcheck XCHECK_RTL=build/vbe_top_eco1/src/rtl XCHECK_WORK=build/ci/xcheck_eco1
step "bench on the ECO 1 RTL" signoff_step build/ci/bench_eco1.log run signoff/vbe_top_eco1.toml --only lock,design,bench,coverage,mutants -j ${CI_THREADS:-8} --out build/signoff/ci_bench_eco1
step "partition through placement" make part-place NUM_THREADS=${CI_THREADS:-8}
step "partition floorplan and scan targets" make part-check
step "partition legal placement and supplies" make part-check-legal
step "early sign-off, partition" signoff_step build/ci/early_part.log run signoff/vbe_part.toml --early build/vbe_part/placed.odb --out build/signoff/ci_early_part
step "partition size" signoff_step build/ci/size_part.log run signoff/vbe_part.toml --only size --out build/signoff/ci_size_part
step "partition views" make part-views PART_VIEWS_STAGE=place NUM_THREADS=${CI_THREADS:-8}
step "top synthesis" make top-synth PART_BUILD_VIEWS_STAGE=place NUM_THREADS=${CI_THREADS:-8}
step "top size" signoff_step build/ci/size_top.log run signoff/vbe_top.toml --only size --out build/signoff/ci_size_top
step "early sign-off, top" signoff_step build/ci/early_top.log run signoff/vbe_top.toml --early build/vbe_top/synth.v --out build/signoff/ci_early_top

# Release 1.2's repairs of the top's RTL, which release 2.0's top carries:
# the sender's proofs and random runs, and the bench with the repairs'
# tests, coverage and mutants through release 2.0's top configuration
step "release 1.2 sources" make r12-sources
step "sender wait bound, release 1.2" make sender-wait
step "sender wait check on the senders of release 1.1 and with owed turns" make sender-wait-selftest
step "sender rotation proof, release 1.2" make sender-rotation
step "sender rotation proof on the sender with owed turns" make sender-rotation-selftest
step "four-state reset check, release 1.2 RTL" make xcheck XCHECK_RTL=build/r12/src/rtl XCHECK_WORK=build/ci/xcheck_r12
step "bench on the release 1.2 RTL" signoff_step build/ci/bench_r12.log run signoff/vbe_top_r2.toml --only lock,design,bench,coverage,mutants -j ${CI_THREADS:-8} --out build/signoff/ci_bench_r12

# Release 2.0: the partition through placement with its chains and spare
# cells, then the top's synthesis on release 1.2's RTL against the placed
# partition's views
step "partition 2.0 through placement" make part2-place NUM_THREADS=${CI_THREADS:-8}
step "partition 2.0 floorplan and scan targets" make part2-check
step "partition 2.0 legal placement and supplies" make part2-check-legal
step "partition 2.0 spare cells" make part2-spares
step "spare cell check on a bad input" make spares-selftest
step "chain-order step on a small chain" make scan-order-test
step "chain-order step check on bad copies of the step" make scan-order-selftest
step "cell class count on a bad input" make cell-classes-selftest
step "early sign-off, partition 2.0" signoff_step build/ci/early_part2.log run signoff/vbe_part_r2.toml --early build/r2/vbe_part/placed.odb --out build/signoff/ci_early_part2
step "partition 2.0 views" make part2-place-views NUM_THREADS=${CI_THREADS:-8}
step "top 2.0 synthesis" make top2-synth TOP2_PART_VIEWS=build/r2/vbe_part/views_place NUM_THREADS=${CI_THREADS:-8}
step "early sign-off, top 2.0" signoff_step build/ci/early_top2.log run signoff/vbe_top_r2.toml --early build/r2/vbe_top/synth.v --out build/signoff/ci_early_top2

if [ $failed -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
