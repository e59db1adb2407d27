#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source scripts/netlist_sim.sh
TB_DIR=${TB_DIR:-tb}

NETLIST=${1:-build/flow/results/ihp-sg13g2/eureka_demod/base/1_2_yosys.v}
BUILD=${BUILD_DIR:-build/four_state_sim}
mkdir -p "$BUILD"

if [ ! -f "$NETLIST" ]; then
  echo "FAIL four_state: no netlist at $NETLIST"
  exit 1
fi

# COMPILE
if ! compile_netlist_bench four_state_tb "$TB_DIR/four_state_tb.sv" "$NETLIST" "$BUILD" -I"$TB_DIR"; then
  echo "FAIL four_state: compile of $NETLIST"
  exit 1
fi

# RUN
vvp -n "$BUILD/four_state_tb.vvp" > "$BUILD/four_state_sim.log" 2>&1
grep -E "^(PASS|FAIL)" "$BUILD/four_state_sim.log"

if grep -q "^PASS four_state" "$BUILD/four_state_sim.log" && ! grep -q "^FAIL" "$BUILD/four_state_sim.log"; then
  exit 0
fi
grep -q "four_state" "$BUILD/four_state_sim.log" || echo "FAIL four_state: simulation did not finish"
exit 1
