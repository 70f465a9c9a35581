#!/bin/sh
# Four-state reset check of spi4rx in Poppy: starts from all-X with no random
# initialisation and fails when any control output is unknown after reset.
# FOURSTATE_SRC names the tree whose rtl/ is checked (the repository by default) and
# FOURSTATE_BUILD the folder of the run.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
src=$(cd "${FOURSTATE_SRC:-$root}" && pwd)
build="${FOURSTATE_BUILD:-$root/build/fourstate}"
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

fail() {
  echo "FOURSTATE FAIL: $1"
  exit 1
}

command -v poppy >/dev/null 2>&1 || fail "poppy not found"
[ -f "$src/rtl/spi4rx.sv" ] || fail "$src/rtl/spi4rx.sv missing"
[ -f "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" ] || fail "SRAM model missing under $sram"

mkdir -p "$build"
{
  echo "$src/rtl/spi4rx_pkg.sv"
  for file in "$src"/rtl/*.sv; do
    [ "$file" = "$src/rtl/spi4rx_pkg.sv" ] || echo "$file"
  done
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "$root/tests/fourstate/spi4rx_fourstate_tb.sv"
} > "$build/files.f"

cd "$root"
status=0
poppy sim -f "$build/files.f" --top spi4rx_fourstate_tb --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
  --threads 4 --seed 1 > "$build/sim.log" 2>&1 || status=$?
tail -n 20 "$build/sim.log"
[ "$status" -eq 0 ] || fail "simulator exit code $status on $src/rtl"
grep -q "^FOURSTATE PASS" "$build/sim.log" || fail "no pass line in $build/sim.log"
echo "FOURSTATE PASS on $src/rtl"
