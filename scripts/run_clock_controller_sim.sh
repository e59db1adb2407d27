#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source scripts/netlist_sim.sh

BUILD=${BUILD_DIR:-build/clock_controller_sim}
mkdir -p "$BUILD"

# COMPILE
if [ $# -eq 0 ]; then
  CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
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

  if ! compile_netlist_bench clock_controller_tb tb/clock_controller_tb.sv "$NETLIST" "$BUILD" -DNETLIST; then
    echo "FAIL clock_controller: compile of $NETLIST"
    exit 1
  fi
else
  echo "usage: scripts/run_clock_controller_sim.sh [--netlist FILE]"
  exit 1
fi

# RUN
vvp -n "$BUILD/clock_controller_tb.vvp" | tee "$BUILD/clock_controller_sim.log"

if grep -q "^PASS clock_controller" "$BUILD/clock_controller_sim.log" && ! grep -q "^FAIL" "$BUILD/clock_controller_sim.log"; then
  exit 0
fi
exit 1
