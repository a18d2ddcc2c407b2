#!/usr/bin/env bash
# ============================================================================
# ci.sh : the CI test sequence and its summary line
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Cores by part
# The function checks and the flow share no file, so they run side by side
# on separate cores. Global placement and synthesis use few threads, so the
# flow gets fewer cores than the mutant and coverage runs. The flow's own
# checks and the early sign-off then share the flow's cores.
FUNCTION_CPUS=${FUNCTION_CPUS:-0-7}
FUNCTION_CORES=${FUNCTION_CORES:-8}
FLOW_CPUS=${FLOW_CPUS:-8-13}
FLOW_CORES=${FLOW_CORES:-6}
CHECK_CORES=${CHECK_CORES:-2}
EARLY_CORES=${EARLY_CORES:-4}
GATE_CPUS=${GATE_CPUS:-14}
GATE_CORES=${GATE_CORES:-1}

PLACED_ODB=build/flow/results/asap7/klamath_mtt/base/3_place.odb

passed=0
failed=0
failures=()
times=()

# Runs one step into its own log and records its exit status and seconds
run_step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "started $(date -u +%H:%M:%S)" > "build/ci/$name.log"
  "$@" >> "build/ci/$name.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  echo "ended $(date -u +%H:%M:%S), $seconds s, exit $status" >> "build/ci/$name.log"
  echo "$status $seconds" > "build/ci/$name.status"
}

# Prints one finished step; a step without a status did not run and fails
report_step() {
  local name=$1
  local status=1
  local seconds=0
  echo "=== $name"
  if [ -f "build/ci/$name.status" ]; then
    read -r status seconds < "build/ci/$name.status"
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name passed, $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED, $seconds s"
  fi
  times+=("$name $seconds s")
  tail -n 25 "build/ci/$name.log" 2>/dev/null
}

rm -f build/ci/*.status
ci_start=$(date +%s)

# Reference model and cases
run_step cases make cases-check
report_step cases

# Function: lock, design, bench, coverage, mutants
(
  run_step signoff_function taskset -c "$FUNCTION_CPUS" bash -c "signoff run signoff/klamath_mtt.toml --only lock,design,bench,coverage,mutants -j $FUNCTION_CORES --out build/ci/function > build/ci/function.txt 2>&1; status=\$?; cat build/ci/function.txt; [ \$status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' build/ci/function.txt"
) &
function_job=$!

# Flow through global placement (the place half of make ci-flow), then
# its own checks and the early sign-off, side by side on the placed database
(
  run_step flow taskset -c "$FLOW_CPUS" make place NUM_CORES="$FLOW_CORES"
  run_step flow_checks taskset -c "$FLOW_CPUS" make flow-checks NUM_CORES="$CHECK_CORES" &
  run_step signoff_early taskset -c "$FLOW_CPUS" bash -c "test -f $PLACED_ODB && signoff run signoff/klamath_mtt.toml --early $PLACED_ODB -j $EARLY_CORES --out build/flow/early" &
  wait
) &
flow_job=$!

# Clock gating with the probe build of the bench
(
  run_step clock_gates taskset -c "$GATE_CPUS" make clock-gates BENCH_JOBS="$GATE_CORES"
) &
gate_job=$!

wait "$function_job" "$flow_job" "$gate_job"
report_step signoff_function
report_step flow
report_step flow_checks
report_step signoff_early
report_step clock_gates

echo "step times: $(IFS=,; echo "${times[*]}" | sed 's/,/, /g')"
echo "ci time: $(( $(date +%s) - ci_start )) s"
echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
