#!/bin/sh
# Usage: tools/unit_sim.sh DIR TOP FILELIST SEED [PLUSARG...]
set -eu

dir=$1
top=$2
list=$3
seed=$4
shift 4

sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
threads="${THREADS:-3}"
limit="${UNIT_SIM_LIMIT:-120}"
name="$top${*:+ $*} seed $seed"

fail() {
  echo "FAIL  $name: $1"
  exit 1
}

mkdir -p "$dir"
rm -f "$dir/sim.log"

command -v poppy >/dev/null 2>&1 || fail "poppy not found"
for file in "$list" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$file" ] || fail "cannot read $file"
done

# RUN
# The file lists name the RTL alone, so the kit's SRAM model is added to every run,
# in its functional form and with no timing checks, which zero-delay RTL would trip.
status=0
start=$(date +%s)
timeout "$limit" poppy sim -f "$list" -v "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" -DFUNCTIONAL -nospecify \
  --top "$top" --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
  --seed "$seed" +seed="$seed" "$@" > "$dir/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# An $error or failed assertion gives a non-zero exit. Some benches print BENCH FAIL
# with no $error, so the log is read as well, and its last BENCH line must pass.
[ "$status" -ne 124 ] || fail "time-out after $limit s (see $dir/sim.log)"
[ "$status" -eq 0 ] || fail "simulator exit code $status (see $dir/sim.log)"
! grep -q "BENCH FAIL" "$dir/sim.log" || fail "BENCH FAIL in $dir/sim.log"
last=$(grep "^BENCH " "$dir/sim.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "no pass line in $dir/sim.log"
echo "PASS  $name in $seconds s"
