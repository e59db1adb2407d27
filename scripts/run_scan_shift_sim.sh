#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source scripts/netlist_sim.sh
TB_DIR=${TB_DIR:-tb}

BUILD=${BUILD_DIR:-build/scan_shift_sim}
mkdir -p "$BUILD"

# NETLIST
if [ $# -ge 1 ]; then
  NETLIST=$1
else
  DATABASE=${PLACED_DB:-build/flow/results/ihp-sg13g2/eureka_demod/base/3_place.odb}
  NETLIST=$BUILD/3_place.v
  if [ ! -f "$DATABASE" ]; then
    echo "FAIL scan_shift: no placed database at $DATABASE"
    exit 1
  fi
  NETLIST_DB=$DATABASE NETLIST_OUT=$NETLIST openroad -no_init -no_splash -threads 1 -exit \
    scripts/write_netlist.tcl > "$BUILD/write_netlist.log" 2>&1 \
    || { cat "$BUILD/write_netlist.log"; echo "FAIL scan_shift: netlist not written"; exit 1; }
fi
if [ ! -f "$NETLIST" ]; then
  echo "FAIL scan_shift: no netlist at $NETLIST"
  exit 1
fi

# CHAINS IN THE NETLIST
python3 - "$NETLIST" > "$BUILD/netlist_chains.txt" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
driver = {}
cells = {}
scan_flops = 0
for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);', text, re.M | re.S):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
    cells[name] = (cell, pins)
    if cell.startswith('sg13g2_sdf'):
        scan_flops += 1
    for pin in ('Q', 'X', 'Y'):
        if pins.get(pin):
            driver[pins[pin]] = name
for target, source in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M):
    driver[target] = source

on_chains = 0
for chain in range(8):
    net = f'scan_out[{chain}]'
    length = 0
    inversions = 0
    state = 'broken'
    while length <= scan_flops:
        if net == f'scan_in[{chain}]':
            state = 'inverted' if inversions % 2 else 'whole'
            break
        name = driver.get(net)
        if name is None:
            break
        if name not in cells:
            net = name
            continue
        cell, pins = cells[name]
        if cell.startswith('sg13g2_sdf'):
            length += 1
            net = pins.get('SCD', '')
        elif re.match(r'sg13g2_(buf|dlygate|and2)', cell):
            net = pins['A']
        elif cell.startswith('sg13g2_inv_'):
            inversions += 1
            net = pins['A']
        else:
            break
    on_chains += length
    print(f'chain {chain} {state} {length} {net}')
print(f'scan_flops {scan_flops} {on_chains}')
EOF
[ $? -eq 0 ] || { echo "FAIL scan_shift: netlist chains not traced"; exit 1; }

# Shift long enough for the longest traced chain and 300 cycles of pattern.
longest=$(awk '$1 == "chain" && $4 > max { max = $4 } END { print max + 0 }' "$BUILD/netlist_chains.txt")
cycles=$((longest + 300))
[ $cycles -lt 2600 ] && cycles=2600

# COMPILE
if ! compile_netlist_bench scan_shift_tb "$TB_DIR/scan_shift_tb.sv" "$NETLIST" "$BUILD" -I"$TB_DIR"; then
  echo "FAIL scan_shift: compile of $NETLIST"
  exit 1
fi

# RUN
vvp -n "$BUILD/scan_shift_tb.vvp" +cycles=$cycles > "$BUILD/scan_shift_sim.log" 2>&1
grep -E "^(PASS|FAIL)" "$BUILD/scan_shift_sim.log"

# COMPARE WITH THE NETLIST
# The shifted length of every chain must equal its traced length, and every
# scan flop must sit on a chain.
result=0
grep -q "^PASS scan_shift" "$BUILD/scan_shift_sim.log" || result=1
for chain in 0 1 2 3 4 5 6 7; do
  read -r state traced end <<< "$(awk -v c=$chain '$1 == "chain" && $2 == c { print $3, $4, $5 }' "$BUILD/netlist_chains.txt")"
  shifted=$(awk -v c="$chain:" '$1 == "PASS" && $2 == "chain" && $3 == c { print $4 }' "$BUILD/scan_shift_sim.log")
  if [ "$state" = inverted ]; then
    echo "FAIL chain $chain: netlist path inverts the data"
    result=1
  elif [ "$state" != whole ]; then
    echo "FAIL chain $chain: netlist trace stops at $end after $traced flops"
    result=1
  elif [ "$shifted" != "$traced" ]; then
    echo "FAIL chain $chain: shifted ${shifted:-no} flops, netlist holds $traced"
    result=1
  else
    echo "PASS chain $chain: $shifted flops shifted, $traced in the netlist"
  fi
done
read -r scan_flops on_chains <<< "$(awk '$1 == "scan_flops" { print $2, $3 }' "$BUILD/netlist_chains.txt")"
if [ "$scan_flops" -eq "$on_chains" ]; then
  echo "PASS $on_chains of $scan_flops scan flops on the chains"
else
  echo "FAIL $on_chains of $scan_flops scan flops on the chains"
  result=1
fi
echo "$([ $result -eq 0 ] && echo PASS || echo FAIL) scan chains, $cycles shift cycles"
exit $result
