#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/clock_report.sh [--record FILE] [--pending FILE] DATABASE [SPEF_DIR]"
  exit 1
}

BUILD=${BUILD_DIR:-build/clock_report}
RECORD=$BUILD/clock_report.csv
PENDING=$BUILD/pending.txt
while [ $# -gt 0 ]; do
  case $1 in
    --record) [ $# -ge 2 ] || usage; RECORD=$2; shift 2 ;;
    --pending) [ $# -ge 2 ] || usage; PENDING=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] && [ $# -le 2 ] || usage
DATABASE=$1
SPEF_DIR=${2:-}
mkdir -p "$BUILD" "$(dirname "$RECORD")" "$(dirname "$PENDING")"
: > "$PENDING"

# LIMITS
# The limits are the specification's. An environment variable may tighten one
# to see the check fail. Placed utilization is held to the placer's target
# density, above which the placer has no room to spread the cells.
INSERTION_LIMIT_NS=${INSERTION_LIMIT_NS:-2.7}
FAST_SKEW_LIMIT_NS=${FAST_SKEW_LIMIT_NS:-0.5}
SKEW_LIMIT_NS=${SKEW_LIMIT_NS:-0.8}
TREE_SHARE_NS=${TREE_SHARE_NS:-1.3}
CONTROLLER_SHARE_NS=${CONTROLLER_SHARE_NS:-0.5}
START_UTILIZATION_PCT=${START_UTILIZATION_PCT:-53}
PLACE_DENSITY_PCT=${PLACE_DENSITY_PCT:-$(awk '$2 == "PLACE_DENSITY" { print $4 * 100 }' flow/config.mk)}

# INPUTS
fail_early() {
  echo "clock_report: $1"
  printf "%-40s %s\n" "clock_insertion" "not measured: $1" > "$PENDING"
  exit 1
}
[ -f "$DATABASE" ] || fail_early "no database at $DATABASE"
[ -n "$PLACE_DENSITY_PCT" ] || fail_early "no PLACE_DENSITY in flow/config.mk"
for corner in slow fast; do
  if [ -n "$SPEF_DIR" ] && [ ! -f "$SPEF_DIR/$corner.spef" ]; then
    fail_early "no $SPEF_DIR/$corner.spef"
  fi
done
DATABASE=$(realpath "$DATABASE")

# MEASURE
measure() {
  local mode=$1 corner=$2
  local spef=""
  [ -n "$SPEF_DIR" ] && spef=$(realpath "$SPEF_DIR/$corner.spef")
  DATABASE=$DATABASE MODE=$mode CORNER=$corner SPEF=$spef \
    openroad -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl \
    > "$BUILD/${mode}_$corner.log" 2>&1
  echo $? > "$BUILD/${mode}_$corner.status"
}

for mode in func shift capture; do
  rm -f "$BUILD/${mode}_slow.status" "$BUILD/${mode}_fast.status"
  measure "$mode" slow &
  measure "$mode" fast &
  wait
done

# JUDGE
logs=""
for mode in func shift capture; do
  for corner in slow fast; do
    logs="$logs $BUILD/${mode}_$corner.log"
  done
done

awk -v insertion_limit="$INSERTION_LIMIT_NS" -v fast_skew="$FAST_SKEW_LIMIT_NS" -v slow_skew="$SKEW_LIMIT_NS" \
    -v tree_share="$TREE_SHARE_NS" -v controller_share="$CONTROLLER_SHARE_NS" \
    -v start_target="$START_UTILIZATION_PCT" -v density="$PLACE_DENSITY_PCT" \
    -v record="$RECORD" -v pending="$PENDING" -v database="$(basename "$DATABASE")" -v build="$BUILD" '
function miss(key, text) {
  printf "%-40s %s (%s, %s, %s, %s)\n", key, text, mode, corner, parasitics, database >> pending
  misses++
}
function broken(text) {
  printf "clock_report: cannot measure %s %s: %s\n", mode, corner, text
  printf "%-40s not measured in %s at %s: %s (%s)\n", "clock_insertion", mode, corner, text, database >> pending
  failures++
}
function close_session() {
  if (mode == "") {
    return
  }
  status = ""
  if ((getline status < (build "/" mode "_" corner ".status")) <= 0 || status != 0) {
    broken("openroad exited with status " (status == "" ? "unknown" : status))
  }
  if (!ended) {
    broken("the session did not finish")
  }
  split("clk_smp_root clk_fe_root clk_trl_root hclk_root", roots, " ")
  for (i = 1; i <= 4; i++) {
    if (!(roots[i] in domain_sinks)) {
      broken("no report for " roots[i])
    } else if (domain_sinks[roots[i]] == 0) {
      broken("no sinks found below " roots[i])
    } else if (!(roots[i] in clocked)) {
      broken("no clock reaches the sinks of " roots[i])
    }
  }
}
BEGIN {
  print "mode,corner,parasitics,domain,clock,sinks,source_ns,controller_ns,tree_ns,earliest_ns,insertion_ns,skew_ns,insertion_limit_ns,skew_limit_ns,tree_share_ns,controller_share_ns,result" > record
  printf "%-8s %-5s %-13s %-13s %5s %7s %7s %7s %9s %6s  %s\n", "mode", "corner", "domain", "clock", "sinks", \
    "source", "control", "tree", "insertion", "skew", "result"
}
FNR == 1 {
  close_session()
  name = FILENAME
  sub(/.*\//, "", name)
  sub(/\.log$/, "", name)
  split(name, part, "_")
  mode = part[1]
  corner = part[2]
  reported[mode "_" corner] = 1
  parasitics = "unknown"
  ended = 0
  delete domain_sinks
  delete clocked
}
/^(\[ERROR|Error)/ {
  broken($0)
  next
}
$1 != "measure" {
  next
}
$2 == "parasitics" && ($3 == "placement" || $3 == "global_route") && NF == 3 {
  parasitics = $3 == "placement" ? "placement estimate" : "global route estimate"
  next
}
$2 == "parasitics" && $3 == "extracted" && NF == 4 {
  parasitics = "extracted"
  next
}
$2 == "domain" && NF == 5 && $5 ~ /^[0-9]+$/ {
  domain_sinks[$3] = $5
  next
}
$2 == "clock" && NF == 11 {
  root = $3
  clock = $4
  sinks = $5
  source = $6
  controller = $7
  at_root = $8
  earliest = $9
  latest = $10
  if (!(root in domain_sinks)) {
    broken(clock " reported before its domain " root)
    next
  }
  if (sinks != domain_sinks[root]) {
    broken(clock " reaches " sinks " of the " domain_sinks[root] " sinks of " root)
  }
  clocked[root] = 1
  tree = latest - at_root
  skew = latest - earliest
  skew_limit = (root == "clk_fe_root" || root == "clk_trl_root") ? fast_skew : slow_skew
  result = ""
  if (latest > insertion_limit + 0) {
    result = result " insertion"
    miss("clock_insertion", sprintf("%s %.2f ns at the sinks of %s against %s ns", clock, latest, root, insertion_limit))
  }
  if (skew > skew_limit + 0) {
    result = result " skew"
    miss("clock_skew", sprintf("%s skew %.2f ns at the sinks of %s against %s ns", clock, skew, root, skew_limit))
  }
  result = result == "" ? "met" : "MISS" result
  note = ""
  if (tree > tree_share + 0) {
    note = note sprintf(", tree %.2f over %s", tree, tree_share)
  }
  if (controller > controller_share + 0) {
    note = note sprintf(", controller %.2f over %s", controller, controller_share)
  }
  printf "%-8s %-5s %-13s %-13s %5d %7.3f %7.3f %7.3f %9.3f %6.3f  %s%s\n", mode, corner, root, clock, sinks, \
    source, controller, tree, latest, skew, result, note
  printf "%s,%s,%s,%s,%s,%d,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%s,%s,%s,%s,%s\n", mode, corner, parasitics, root, clock, \
    sinks, source, controller, tree, earliest, latest, skew, insertion_limit, skew_limit, tree_share, \
    controller_share, result >> record
  next
}
$2 == "own" && NF == 7 {
  printf "%-8s %-5s %-13s %-13s %5d %7s %7s %7s %9.3f %6.3f  report, controller flops on the raw clock\n", \
    mode, corner, $3, $4, $5, "", "", "", $7, $7 - $6
  printf "%s,%s,%s,%s,%s,%d,,,,%.3f,%.3f,%.3f,,,,,report\n", mode, corner, parasitics, $3, $4, $5, $6, $7, \
    $7 - $6 >> record
  next
}
$2 == "utilization" && NF == 5 {
  if (mode != "func" || corner != "slow") {
    next
  }
  cells = $3
  macros = $4
  core = $5
  if (core <= macros) {
    broken("core area " core " um2 not above the macro area " macros " um2")
    next
  }
  placed = 100 * cells / (core - macros)
  start = 100 * (cells + macros) / core
  utilization = sprintf("utilization: placed %.1f%% (cells %.0f um2 over core less macros %.0f um2), starting figure %.1f%% (cells and macros over core %.0f um2, %s%% at the floorplan)", \
    placed, cells, core - macros, start, core, start_target)
  if (placed > density + 0) {
    utilization = utilization ", MISS placed above the placement density " density "%"
    miss("utilization", sprintf("placed utilization %.1f%% above the placement density %s%%", placed, density))
  }
  next
}
$2 == "error" {
  broken(substr($0, index($0, "error") + 6))
  next
}
$2 == "end" && NF == 2 {
  ended = 1
  next
}
{
  broken("unparsed line: " $0)
}
END {
  close_session()
  split("func_slow func_fast shift_slow shift_fast capture_slow capture_fast", sessions, " ")
  for (i = 1; i <= 6; i++) {
    if (!(sessions[i] in reported)) {
      split(sessions[i], part, "_")
      mode = part[1]
      corner = part[2]
      broken("the session wrote nothing")
    }
  }
  if (utilization == "") {
    mode = "func"
    corner = "slow"
    broken("no utilization figure")
  } else {
    print utilization
  }
  printf "clock report on %s, %s parasitics: %d misses, %d figures not measured\n", database, parasitics, misses, failures
  exit (misses + failures > 0) ? 1 : 0
}
' $logs
