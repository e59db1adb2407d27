#!/bin/bash
set -u
BUILD=${BUILD:-build}
LOGS=$BUILD/flow/logs/ihp-sg13g2/eureka_demod/base
[ -d "$LOGS" ] || { echo "stage_times: no flow logs in $LOGS"; exit 1; }

for log in "$LOGS"/*.log; do
  line=$(grep -h "^Elapsed time:" "$log" | tail -1)
  [ -n "$line" ] || { echo "stage_times: no elapsed time in $log"; exit 1; }
  printf "%-28s %s\n" "$(basename "$log" .log)" "$(echo "$line" | awk '{ print $3 }' | sed 's/\[h:\]min:sec\.//')"
done

if [ -f "$BUILD/stage_stamps.txt" ]; then
  awk 'NR > 1 { printf "%-28s %d:%02d:%02d\n", $1, ($2 - last) / 3600, ($2 - last) % 3600 / 60, ($2 - last) % 60 } { last = $2 }' \
    "$BUILD/stage_stamps.txt"
fi
