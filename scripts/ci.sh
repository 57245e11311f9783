#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
cores=${CI_CORES:-6}
passed=0
failed=0
failures=""

# Record one step
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Start the function checks beside the flow
mkdir -p build/ci
signoff run signoff/moquegua_mct.toml --only lock,design,bench,mutants,coverage -j "$cores" \
  --out build/signoff/ci_function > build/ci/function.log 2>&1 &
function_job=$!

# Run the flow through global placement
step flow make place NUM_CORES=8
step floorplan_targets make check-floorplan
step early make early

# Every bench run from all ones and from random starts
step bench_starts make bench-starts

# Collect the function checks
wait $function_job
function_status=$?
tail -n 40 build/ci/function.log
step function test "$function_status" -eq 0

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
  exit 1
fi
