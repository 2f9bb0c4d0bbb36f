#!/usr/bin/env bash
# Read rotation of the output sender, proved with SymbiYosys
#
#   check.sh --rtl DIR --work DIR [--timeout SECONDS]
#
# Anything but a proof with every bound reached in cover fails, a timeout too.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl= work= limit=600
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "check.sh: unknown argument $1"; exit 2 ;;
  esac
done
[ -n "$rtl" ] && [ -n "$work" ] || { echo "check.sh: --rtl and --work are needed"; exit 2; }
[ -f "$rtl/vbe_axis_tx.sv" ] || { echo "FAIL sender rotation: no $rtl/vbe_axis_tx.sv"; exit 1; }

rm -rf "$work" && mkdir -p "$work"
work=$(cd "$work" && pwd)
export SENDER_RTL=$(cd "$rtl" && pwd)

# sby finds the files of the .sby relative to the folder it runs in
run_task() {
  local task=$1 start=$SECONDS status=0
  (cd "$here" && timeout "$limit" sby -j 1 -f -d "$work/$task" tx_rotation.sby "$task") \
    > "$work/$task.log" 2>&1 || status=$?
  seconds=$((SECONDS - start))
  return $status
}

# proof
status=0
run_task prove || status=$?
if [ $status -eq 124 ]; then
  echo "FAIL sender rotation: no verdict from PDR in $limit s, see $work/prove.log"
  exit 1
fi
if ! grep -q 'DONE (PASS, rc=0)' "$work/prove.log"; then
  failed=$(sed -n 's/.*failed assertion tx_rotation\.\\\?\(.*\) at .* step \([0-9]*\)$/\1 fails at step \2/p' "$work/prove.log" | head -1)
  if [ -n "$failed" ]; then
    echo "FAIL sender rotation: $failed (counterexample $work/prove/engine_0/trace.vcd)"
  else
    echo "FAIL sender rotation: no proof (sby exit $status), see $work/prove.log"
  fi
  exit 1
fi
proof_seconds=$seconds

# reachability
status=0
run_task cover || status=$?
reached=$(grep -c '^ *reached cover statement' "$work/cover/PASS" 2>/dev/null || true)
if [ $status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$work/cover.log"; then
  echo "FAIL sender rotation: proved, but not every bound is reached (sby exit $status), see $work/cover.log"
  exit 1
fi

quiet=$(sed -n 's/.*parameter int QUIET_LIMIT = \([0-9]*\).*/\1/p' "$here/tx_rotation.sv")
echo "PASS sender rotation: proved by PDR in $proof_seconds s, at most 3 reads of others while a partition waits, quiet waits of at most $quiet cycles, all $reached bounds reached"
