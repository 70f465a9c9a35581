#!/bin/sh
# Usage: tools/scan_sim.sh DIR TOP NETLIST...
set -eu

dir=$1
top=$2
shift 2

kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
cells="$kit/sg13g2_stdcell/verilog"
sram="$kit/sg13g2_sram/verilog"
threads="${THREADS:-3}"
limit="${SCAN_SIM_LIMIT:-600}"

fail() {
  echo "SCAN SIM FAIL: $1"
  exit 1
}

command -v poppy >/dev/null 2>&1 || fail "poppy not found"
for file in "$dir/scan_flush_tb.sv" "$cells/sg13g2_stdcell.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$@"; do
  [ -f "$file" ] || fail "cannot read $file"
done

# CELL MODELS
# The kit's flop models give Q no delay, so whether a flop behind a clock gate or a
# clock buffer takes the old or the new bit of its neighbour would depend on the order
# of delta cycles. The hook compiles a copy in which Q of every flop follows 10 ps after
# the edge, so the shift no longer depends on that order.
models="$dir/models"
mkdir -p "$models"
sed '/^module sg13g2_s\{0,1\}df/,/^endmodule/ s/^\(\s*\)buf (Q, /\1buf #0.01 (Q, /' \
  "$cells/sg13g2_stdcell.v" > "$models/sg13g2_stdcell.v"
count=$(grep -c 'buf #0.01 (Q, ' "$models/sg13g2_stdcell.v" || true)
[ "$count" -ge 4 ] || fail "Q delay not placed in the flop models ($count)"

{
  for netlist in "$@"; do
    echo "$netlist"
  done
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "-v $models/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "$dir/scan_flush_tb.sv"
} > "$dir/files.f"

# RUN
status=0
start=$(date +%s)
timeout "$limit" poppy sim -f "$dir/files.f" --top scan_flush_tb --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" --seed 1 > "$dir/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(PASS|FAIL)  chain' "$dir/sim.log" || true
[ "$status" -ne 124 ] || fail "$top: time-out after $limit s"
[ "$status" -eq 0 ] || fail "$top: simulator exit code $status (see $dir/sim.log)"
grep -q '^SCAN FLUSH PASS' "$dir/sim.log" || fail "$top: no pass line in $dir/sim.log"
echo "$(grep '^SCAN FLUSH PASS' "$dir/sim.log") in $seconds s"
