#!/bin/bash
# Clock-controller simulation in Icarus Verilog.
#   scripts/run_clock_controller_sim.sh                    the RTL
#   scripts/run_clock_controller_sim.sh --netlist FILE     a flat netlist of eureka_demod
# Exits 1 when any check fails or the simulation does not finish.
set -u
cd "$(dirname "$0")/.."

CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD=${BUILD_DIR:-build/clock_controller_sim}
mkdir -p "$BUILD"

if [ $# -eq 0 ]; then
  iverilog -g2012 -o "$BUILD/clock_controller_tb.vvp" -s clock_controller_tb \
    tb/clock_controller_tb.sv rtl/clock_controller.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_bit.sv \
    "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" 2> "$BUILD/iverilog.log" || { cat "$BUILD/iverilog.log"; exit 1; }
elif [ $# -eq 2 ] && [ "$1" = "--netlist" ]; then
  NETLIST=$2
  if [ ! -f "$NETLIST" ]; then
    echo "FAIL clock_controller: no netlist at $NETLIST"
    exit 1
  fi

  # The bench watches the two fast root nets, which must exist by name.
  for net in clk_fe_root clk_trl_root; do
    if ! grep -q "^ *wire $net;" "$NETLIST"; then
      echo "FAIL clock_controller: no net $net in $NETLIST"
      exit 1
    fi
  done

  # CELL MODELS
  # The kit's flops are zero-delay, and the controllers' own flops sit behind
  # buffers of the raw clock tree, so a flop could take its driver's new value
  # in the same time step. Give every flop output 100 ps.
  awk '
    /^module / { flop = ($2 ~ /^sg13g2_s?df/) }
    flop && /^[ \t]*buf \((Q|Q_N),/ { sub(/buf \(/, "buf #0.1 (") }
    { print }
  ' "$CELLS/sg13g2_stdcell.v" > "$BUILD/cells.v"

  iverilog -g2012 -gno-specify -DFUNCTIONAL -DNETLIST -o "$BUILD/clock_controller_tb.vvp" -s clock_controller_tb \
    tb/clock_controller_tb.sv "$NETLIST" "$BUILD/cells.v" "$CELLS/sg13g2_udp.v" \
    "$SRAMS/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAMS/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$BUILD/iverilog.log" 2>&1
  status=$?
  grep -v "sorry: ifnone with an edge-sensitive path" "$BUILD/iverilog.log" | head -20
  if [ $status -ne 0 ]; then
    echo "FAIL clock_controller: compile of $NETLIST"
    exit 1
  fi
else
  echo "usage: scripts/run_clock_controller_sim.sh [--netlist FILE]"
  exit 1
fi

vvp -n "$BUILD/clock_controller_tb.vvp" | tee "$BUILD/clock_controller_sim.log"

if grep -q "^PASS clock_controller" "$BUILD/clock_controller_sim.log" && ! grep -q "^FAIL" "$BUILD/clock_controller_sim.log"; then
  exit 0
fi
exit 1
