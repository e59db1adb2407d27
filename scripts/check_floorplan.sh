#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
RESULTS=${RESULTS:-build/flow/results/ihp-sg13g2/eureka_demod/base}
START_DATABASE=${START_DATABASE:-$RESULTS/2_floorplan.odb} DATABASE=${DATABASE:-$RESULTS/3_3_place_gp.odb} CONFIG=${CONFIG:-flow/config.mk} \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^OpenROAD\|^Features\|^This program\|^Components"
exit "${PIPESTATUS[0]}"
