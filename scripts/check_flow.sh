#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
status=0
for mode in ${MODES:-func shift capture}; do
  log=$RESULTS/../../../../logs/check_flow_$mode.log
  mkdir -p "$(dirname "$log")"
  MODE=$mode openroad -no_init -no_splash -exit -log "$log" scripts/check_flow.tcl >/dev/null 2>&1
  code=$?
  findings=$(grep -E "not found|unconstrained endpoint|unclocked|no clock|combinational loop|ERROR|Error" "$log" | grep -v "^flow check")
  if [ $code -ne 0 ] || [ -n "$findings" ]; then
    echo "$mode: FAIL"
    echo "$findings" | head -40
    status=1
  else
    echo "$mode: ok"
  fi
done
exit $status
