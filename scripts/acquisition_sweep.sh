#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/acquisition_sweep}
mkdir -p "$BUILD_DIR"

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --cc --main --exe --prefix Vsweep --top-module acquisition_sweep_tb -o sweep --Mdir "$BUILD_DIR/obj" \
  tb/cell_models.sv rtl/clock_gate.sv rtl/discriminator.sv rtl/ble_acquire.sv tb/acquisition_sweep_tb.sv \
  > "$BUILD_DIR/verilate.log" 2>&1
make -s -C "$BUILD_DIR/obj" -f Vsweep.mk -j 4 > "$BUILD_DIR/make.log" 2>&1

python3 scripts/acquisition_sweep.py --binary "$BUILD_DIR/obj/sweep" --out "$BUILD_DIR" "$@"
