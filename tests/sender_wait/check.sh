#!/usr/bin/env bash
# Wait bound of the output sender in random simulation
#
#   check.sh --rtl DIR --limit N --work DIR [--runs R] [--cycles C]
#
# Builds tx_wait_tb.cpp against DIR/vbe_axis_tx.sv and runs R seeds of each
# of the eight random profiles. It fails when any partition sees more than N
# beats of other partitions leave m_axis while it waits, or when a run fails
# its own checks. The throughput line is for information.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl= limit= work= runs=4 cycles=500000
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    *) echo "check.sh: unknown argument $1"; exit 2 ;;
  esac
done
[ -n "$rtl" ] && [ -n "$limit" ] && [ -n "$work" ] || { echo "check.sh: --rtl, --limit and --work are needed"; exit 2; }
[ -f "$rtl/vbe_axis_tx.sv" ] || { echo "FAIL sender wait: no $rtl/vbe_axis_tx.sv"; exit 1; }

rm -rf "$work" && mkdir -p "$work"
verilator --cc --exe --build -O3 -Wno-fatal -Wno-lint -Wno-style --public-flat-rw --prefix Vtx \
  --top-module vbe_axis_tx -CFLAGS -O2 -j 4 --Mdir "$work/obj" -o tx_wait_tb \
  "$rtl/vbe_axis_tx.sv" "$rtl/vbe_clock_gate.sv" "$here/icg_cell_sim.sv" "$here/tx_wait_tb.cpp" \
  > "$work/build.log" 2>&1 || { echo "FAIL sender wait: build failed, see $work/build.log"; exit 1; }

for profile in 0 1 2 3 4 5 6 7; do
  for run in $(seq 1 "$runs"); do
    echo "$profile $run"
  done
done | xargs -P 4 -n 2 sh -c "'$work/obj/tx_wait_tb' \$((\$0 * 1000 + \$1)) $cycles \$0 > '$work/run_'\$0'_'\$1'.log' 2>&1 || echo \"run \$0 \$1 failed\" >> '$work/errors.log'"

if [ -s "$work/errors.log" ]; then
  echo "FAIL sender wait: $(wc -l < "$work/errors.log") runs failed their own checks, see $work/errors.log"
  exit 1
fi
cat "$work"/run_*.log > "$work/runs.log"
python3 - "$work/runs.log" "$limit" "$runs" <<'PY'
import sys
lines = [l.split() for l in open(sys.argv[1]) if l.strip()]
limit, runs = int(sys.argv[2]), int(sys.argv[3])
if len(lines) != 8 * runs or any(len(w) != 22 or w[0] != 'seed' for w in lines):
    print(f'FAIL sender wait: {len(lines)} result lines, expected {8 * runs} in the format of tx_wait_tb')
    sys.exit(1)
worst = max(max(map(int, w[9:13] + w[14:18])) for w in lines)
cycles = sum(int(w[5]) for w in lines)
verdict = 'PASS' if worst <= limit else 'FAIL'

# throughput by profile
rates = []
for profile in range(8):
    runs_of = [w for w in lines if int(w[3]) == profile]
    slots = sum(int(w[19]) for w in runs_of)
    lost = sum(int(w[21]) for w in runs_of)
    rates.append(f'{profile}: {1 - lost / slots:.4f} of {slots}' if slots else f'{profile}: no slots')
slots = sum(int(w[19]) for w in lines)
lost = sum(int(w[21]) for w in lines)
print(f'sender throughput: beats in {slots - lost} of {slots} cycles that a readable beat and m_axis_tready allowed, by profile {", ".join(rates)}')
print(f'{verdict} sender wait: at most {worst} beats of other partitions while a partition waits, limit {limit}, {cycles:.2e} cycles')
sys.exit(0 if verdict == 'PASS' else 1)
PY
