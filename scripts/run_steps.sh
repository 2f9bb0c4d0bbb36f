# Steps of a release run, sourced by scripts/signoff_r2.sh
#
# The caller sets threads and signoff_args, and keeps the counts passed,
# failed and failures.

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
