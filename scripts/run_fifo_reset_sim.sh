#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/fifo_reset}
JOBS=${JOBS:-4}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD_DIR"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "FAIL fifo_reset: cannot read design.json"
  exit 1
}

if [ ! -f tests/cases/traffic/bus.hex ]; then
  echo "FAIL fifo_reset: no tests/cases/traffic/bus.hex (python3 tests/cases/make_bench_cases.py traffic)"
  exit 1
fi

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j "$JOBS" --prefix Vfifo_reset \
  --top-module fifo_reset_tb -o fifo_reset --Mdir "$BUILD_DIR/obj" -Itb -Irtl \
  "$models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$models/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/cell_models.sv $rtl tb/fifo_reset_tb.sv > "$BUILD_DIR/build.log" 2>&1; then
  grep -m 10 "%Error" "$BUILD_DIR/build.log"
  echo "FAIL fifo_reset: build, log in $BUILD_DIR/build.log"
  exit 1
fi

# RUN
timeout 1800 "$BUILD_DIR/obj/fifo_reset" > "$BUILD_DIR/fifo_reset.log" 2>&1
grep -v "^- \|^\[" "$BUILD_DIR/fifo_reset.log" | grep -v "^$"
grep "ERROR" "$BUILD_DIR/fifo_reset.log" | head -20
if grep -q "^PASS fifo_reset" "$BUILD_DIR/fifo_reset.log" && ! grep -q "FAIL\|ERROR" "$BUILD_DIR/fifo_reset.log"; then
  exit 0
fi
grep -q "^FAIL" "$BUILD_DIR/fifo_reset.log" || echo "FAIL fifo_reset: simulation did not finish, log in $BUILD_DIR/fifo_reset.log"
exit 1
