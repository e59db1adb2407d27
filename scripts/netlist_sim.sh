# NETLIST BENCH BUILD
# compile_netlist_bench TOP BENCH NETLIST BUILD [IVERILOG_OPTION...]
compile_netlist_bench() {
  local top=$1 bench=$2 netlist=$3 build=$4
  shift 4
  local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  local srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

  # The kit's flops are zero-delay, so a flop behind a clock gate or a buffer
  # of the raw clock could take its driver's new value in the same time step.
  # Every flop output gets 100 ps.
  awk '
    /^module / { flop = ($2 ~ /^sg13g2_s?df/) }
    flop && /^[ \t]*buf \((Q|Q_N),/ { sub(/buf \(/, "buf #0.1 (") }
    { print }
  ' "$cells/sg13g2_stdcell.v" > "$build/cells.v" || return 1

  iverilog -g2012 -gno-specify -DFUNCTIONAL "$@" -o "$build/$top.vvp" -s "$top" \
    "$bench" "$netlist" "$build/cells.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/iverilog.log" 2>&1
  local status=$?

  grep -v "sorry: ifnone with an edge-sensitive path" "$build/iverilog.log" | head -20
  return $status
}
