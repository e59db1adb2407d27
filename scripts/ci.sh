#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
export TMPDIR=/tmp
FUNCTION_CORES=${FUNCTION_CORES:-6}
export NUM_CORES=${NUM_CORES:-8}
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "ok $((SECONDS - start))" > "build/ci/$name.status"
    echo "=== $name: ok ($((SECONDS - start)) s)"
  else
    echo "FAILED $((SECONDS - start))" > "build/ci/$name.status"
    echo "=== $name: FAILED ($((SECONDS - start)) s)"
  fi
  tail -40 "build/ci/$name.log"
}

# FUNCTION
function_checks() {
  step function signoff run signoff/eureka_demod.toml -j "$FUNCTION_CORES" \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
  step controller_sim bash scripts/run_clock_controller_sim.sh
  step fifo_reset env BUILD_DIR=build/ci/fifo_reset bash scripts/run_fifo_reset_sim.sh
}

# FLOW THROUGH GLOBAL PLACEMENT
flow_checks() {
  step place make place
  step early signoff run signoff/eureka_demod.toml -j "$NUM_CORES" \
    --early build/flow/results/ihp-sg13g2/eureka_demod/base/3_3_place_gp.odb --out build/signoff/ci-early
  step floorplan_rules bash scripts/check_floorplan.sh
}

function_checks > build/ci/function_group.log 2>&1 &
function_pid=$!
flow_checks > build/ci/flow_group.log 2>&1 &
flow_pid=$!
wait $function_pid
wait $flow_pid
cat build/ci/function_group.log build/ci/flow_group.log

# VERDICT
# signoff exits 0 on PASS, OPEN and PARTIAL, and anything else fails its step.
passed=0
failed=0
failures=()
for name in function controller_sim fifo_reset place early floorplan_rules; do
  if [ -f "build/ci/$name.status" ] && [ "$(cut -d' ' -f1 "build/ci/$name.status")" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
