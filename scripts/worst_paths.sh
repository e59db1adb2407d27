#!/bin/bash
set -u
cd "$(dirname "$0")/.."
DATABASE=${1:?usage: scripts/worst_paths.sh DATABASE SPEF_DIR OUT_DIR}
SPEF_DIR=${2:?usage: scripts/worst_paths.sh DATABASE SPEF_DIR OUT_DIR}
OUT=${3:?usage: scripts/worst_paths.sh DATABASE SPEF_DIR OUT_DIR}
mkdir -p "$OUT"

# Setup at the slow corner and hold at the fast one, each mode in a session
# of its own with one corner loaded.
status=0
for mode in func shift capture; do
  for corner in slow fast; do
    spef=$SPEF_DIR/$corner.spef
    [ -f "$spef" ] || { echo "worst_paths: no $spef"; exit 1; }
    DATABASE=$DATABASE SPEF=$spef MODE=$mode CORNER=$corner \
      openroad -no_init -no_splash -threads 1 -exit scripts/worst_paths.tcl > "$OUT/${mode}_$corner.log" 2>&1 &
  done
done
for job in $(jobs -p); do
  wait "$job" || status=1
done
for log in "$OUT"/*.log; do
  grep -q "^Startpoint" "$log" || { echo "worst_paths: no path in $log"; status=1; }
done
exit $status
