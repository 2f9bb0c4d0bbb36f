#!/usr/bin/env bash
# Flat timing of vbe_top in both modes at both corners, four sta sessions at once
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: flat_timing.sh --top-verilog V --top-spef SPEF --part-verilog V --part-spef SPEF"
  echo "         --slow-liberty 'LIBS' --fast-liberty 'LIBS' --out DIR"
  echo "       flat_timing.sh --no-top-spef --top-odb ODB ... (placement estimate of the top, not sign-off)"
  exit 2
}

top_verilog=""
top_spef=""
top_odb=""
part_verilog=""
part_spef=""
slow_liberty=""
fast_liberty=""
out=""
estimate=0
while [ $# -gt 0 ]; do
  case $1 in
    --top-verilog) top_verilog=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --top-odb) top_odb=$2; shift 2 ;;
    --part-verilog) part_verilog=$2; shift 2 ;;
    --part-spef) part_spef=$2; shift 2 ;;
    --slow-liberty) slow_liberty=$2; shift 2 ;;
    --fast-liberty) fast_liberty=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --no-top-spef) estimate=1; shift ;;
    *) usage ;;
  esac
done
[ -n "$out" ] && [ -n "$part_verilog" ] && [ -n "$part_spef" ] || usage
[ -n "$slow_liberty" ] && [ -n "$fast_liberty" ] || usage

# Each session runs in the project's root, as sign-off does, so paths are made absolute first.
top_verilog=${top_verilog:+$(realpath -ms -- "$top_verilog")}
top_spef=${top_spef:+$(realpath -ms -- "$top_spef")}
top_odb=${top_odb:+$(realpath -ms -- "$top_odb")}
part_verilog=$(realpath -ms -- "$part_verilog")
part_spef=$(realpath -ms -- "$part_spef")
out=$(realpath -ms -- "$out")
mkdir -p "$out"
summary=$out/summary.rpt
: > "$summary"

fail() {
  echo "FAIL flat $1" | tee -a "$summary"
  exit 1
}

# top parasitics
# Without the top's SPEF we write its netlist and an estimate of its wires
# from the placed database. That is for development only, so every line
# says so.
if [ $estimate -eq 1 ]; then
  [ -f "$top_odb" ] || fail "session: --no-top-spef needs --top-odb, cannot read '$top_odb'"
  echo "NOT SIGN-OFF: the top's parasitics are estimated from placement ($top_odb)" | tee -a "$summary"
  top_verilog=$out/estimate/vbe_top.v
  top_spef=$out/estimate/vbe_top.spef
  mkdir -p "$out/estimate"
  PLATFORM_DIR=${FLOW_HOME:?is not set}/platforms/asap7 TOP_ODB=$top_odb TOP_VERILOG=$top_verilog TOP_SPEF=$top_spef \
    TOP_LIBERTY="$slow_liberty" \
    openroad -no_init -threads 1 -exit "$root/scripts/top_estimate.tcl" > "$out/estimate/estimate.log" 2>&1 \
    || fail "session: the placement estimate failed, see $out/estimate/estimate.log"
fi
[ -n "$top_verilog" ] && [ -n "$top_spef" ] || usage

# sessions
declare -A pids
for mode in func shift; do
  sdc=$root/constraints/vbe_top.sdc
  [ $mode = shift ] && sdc=$root/constraints/vbe_top_shift.sdc
  for corner in slow fast; do
    liberty=$slow_liberty
    [ $corner = fast ] && liberty=$fast_liberty
    (
      cd "$root"
      start=$SECONDS
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$out/${mode}_$corner.rpt FLAT_SDC=$sdc \
        FLAT_LIBERTY="$liberty" FLAT_ESTIMATE=$estimate \
        FLAT_TOP_VERILOG=$top_verilog FLAT_TOP_SPEF=$top_spef \
        FLAT_PART_VERILOG=$part_verilog FLAT_PART_SPEF=$part_spef \
        sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" > "$out/${mode}_$corner.log" 2>&1
      status=$?
      echo "session $mode $corner: $((SECONDS - start)) s" >> "$out/${mode}_$corner.log"
      exit $status
    ) &
    pids[${mode}_$corner]=$!
  done
done

# results
# A session passes only with an exit status of 0 and a PASS line for each
# target. A crash or a stop part way leaves lines missing, which fails.
status=0
for session in func_slow func_fast shift_slow shift_fast; do
  wait "${pids[$session]}"
  code=$?
  log=$out/$session.log
  grep -E '^(PASS|FAIL) flat ' "$log" | tee -a "$summary"
  tail -1 "$log"
  targets="parasitics setup hold"
  [ "${session%_*}" = func ] && targets="$targets skew"
  for target in $targets; do
    grep -q '^FAIL flat session ' "$log" && break
    if ! grep -Eq "^(PASS|FAIL) flat $target " "$log"; then
      echo "FAIL flat $target ${session/_/ }: no result, see $log" | tee -a "$summary"
      status=1
    fi
  done
  grep -q '^FAIL flat ' "$log" && status=1
  if [ $code -ne 0 ] && ! grep -q '^FAIL flat ' "$log"; then
    echo "FAIL flat session ${session/_/ }: sta stopped with status $code: $(grep -m1 '^Error' "$log")" | tee -a "$summary"
  fi
  [ $code -eq 0 ] || status=1
done

if [ $estimate -eq 1 ]; then
  echo "NOT SIGN-OFF: the top's parasitics are estimated from placement" | tee -a "$summary"
fi
exit $status
