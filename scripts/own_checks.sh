#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
RESULTS=${RESULTS:-build/flow/results/ihp-sg13g2/eureka_demod/base}
OUT=${BUILD:-build}/own_checks
mkdir -p "$OUT"
NETLIST=$RESULTS/6_final.v
failed=0
: > "$OUT/summary.txt"

# A check that runs past its time limit fails. On run 13 the chain tracer of
# the scan shift run never ended on a netlist whose scan_out ports looped.
CHECK_LIMIT_S=${CHECK_LIMIT_S:-3600}

check() {
  local name=$1
  shift
  local start=$SECONDS
  if timeout "$CHECK_LIMIT_S" "$@" > "$OUT/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$OUT/summary.txt"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log in $OUT/$name.log" | tee -a "$OUT/summary.txt"
    failed=$((failed + 1))
  fi
}

# The netlist benches sit beside the bench of the design that DESIGN_JSON names.
DESIGN_JSON=${DESIGN_JSON:-design.json}
bench=$(python3 -c "import json; print(json.load(open('$DESIGN_JSON'))['bench']['files'][0])") || exit 1
export TB_DIR
TB_DIR=$(dirname "$bench")

# SIMULATIONS ON THE FINAL NETLIST
check scan_shift env BUILD_DIR="$OUT/scan_shift" bash scripts/run_scan_shift_sim.sh "$NETLIST"
check four_state env BUILD_DIR="$OUT/four_state" bash scripts/run_four_state_sim.sh "$NETLIST"
check controller_netlist env BUILD_DIR="$OUT/controller" bash scripts/run_clock_controller_sim.sh --netlist "$NETLIST"

# SIMULATIONS ON THE RTL
check fifo_reset env BUILD_DIR="$OUT/fifo_reset" bash scripts/run_fifo_reset_sim.sh
check long_packet env BUILD_DIR="$OUT/long_packet" DESIGN_JSON="$DESIGN_JSON" bash scripts/run_long_packet.sh

# CLOCK TREES AND UTILIZATION
# The flow's extraction has one RC corner, so both timing corners read it.
mkdir -p "$OUT/spef"
ln -sf "$(realpath "$RESULTS/6_final.spef")" "$OUT/spef/slow.spef"
ln -sf "$(realpath "$RESULTS/6_final.spef")" "$OUT/spef/fast.spef"
check clock_report env BUILD_DIR="$OUT/clock_report" bash scripts/clock_report.sh \
  --record "$OUT/clock_report.csv" --pending "$OUT/clock_pending.txt" "$RESULTS/6_final.odb" "$OUT/spef"

echo "own checks: $failed failed" | tee -a "$OUT/summary.txt"
test "$failed" -eq 0
