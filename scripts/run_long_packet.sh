#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/long_packet}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD_DIR"
DESIGN_JSON=${DESIGN_JSON:-design.json}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$DESIGN_JSON'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('$DESIGN_JSON'))['bench']['files']))")
bench_dir=$(dirname "${bench%% *}")

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module eureka_demod_tb -o bench --Mdir "$BUILD_DIR/obj" -I"$bench_dir" -I"$(dirname "${rtl%% *}")" \
  "$models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$models/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/cell_models.sv $rtl $bench > "$BUILD_DIR/verilate.log" 2>&1
make -s -C "$BUILD_DIR/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 > "$BUILD_DIR/make.log" 2>&1

"$BUILD_DIR/obj/bench" +test=drift > "$BUILD_DIR/drift.log" 2>&1 || true
grep -h "ERROR" "$BUILD_DIR/drift.log" | head -5 || true
if grep -q "^BENCH PASS" "$BUILD_DIR/drift.log"; then
  echo "long packet: PASS"
else
  echo "long packet: FAIL, log in $BUILD_DIR/drift.log"
  exit 1
fi
