#!/usr/bin/env bash
# ============================================================================
# ci.sh : the CI test sequence and its summary line
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED"
  fi
  tail -n 25 "build/ci/$name.log"
}

verdict() {
  local report=$1
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$report"
}

# Reference model and cases
step cases make cases-check

# Function: lock, design, bench, coverage, mutants
step signoff_function bash -c 'signoff run signoff/klamath_mtt.toml --only lock,design,bench,coverage,mutants --out build/ci/function > build/ci/function.txt 2>&1; status=$?; cat build/ci/function.txt; [ $status -eq 0 ] && grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" build/ci/function.txt'

# Flow through global placement, own floorplan and scan checks
step flow make ci-flow NUM_CORES=8

# Early sign-off on the placed database
step signoff_early make early

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
