#!/bin/sh
# Usage: tools/equiv.sh TOP NETLIST STAGES OUT "CLOCKS" "RESETS" "BLACKBOXES" RTL...
set -eu

top=$1
netlist=$2
stages=$3
out=$4
clocks=$5
resets=$6
blackboxes=$7
shift 7

kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
cells="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
sram="$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
threads="${THREADS:-8}"

fail() {
  echo "EQUIV FAIL: $1"
  exit 1
}

for file in "$netlist" "$cells" "$sram" "$@"; do
  [ -f "$file" ] || fail "cannot read $file"
done
[ -d "$stages" ] || fail "no synthesis stages in $stages"

# INPUTS
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it
# runs in the real folder with run-time copies one folder below.
mkdir -p "$out"
work=$(cd "$out" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$cells" "$work/in/cells.lib"
cp "$sram" "$work/in/sram.lib"
cp -r "$stages" "$work/in/stages"

box_options=""
for box in $blackboxes; do
  box_options="$box_options --blackbox $box"
done

# REFERENCE
# Scan is stitched in the layout only. The chain outputs are taken off both sides, the
# job holds scan_en at 0, and the partitions' chain inputs, which the RTL ties low, are
# tied low in the copy of the netlist too.
gatesyn ref --top "$top" --lib "$work/in/cells.lib" --lib "$work/in/sram.lib" $box_options \
  --remove-port scan_out --threads "$threads" --findings "$work/findings.txt" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || fail "reference not written (see $work/ref.log)"

python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
match = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S | re.M)
if not match:
    sys.exit("module %s not found in %s" % (top, source))
ports = [port.strip() for port in match.group(1).split(",") if port.strip() != "scan_out"]
header = "module %s (%s);" % (top, ",\n    ".join(ports))
text = text[:match.start()] + header + text[match.end():]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out output in %s" % source)

def tie_low(match):
    width = match.group(1).count(",") + 1 if match.group(1).startswith("{") else 1
    return ".scan_in({%d{1'b0}})" % width

text = re.sub(r"\.scan_in\((\{[^}]*\}|[^()]*)\)", tie_low, text)
open(target, "w").write(text)
EOF
[ -f "$work/in/net.v" ] || fail "netlist copy not written"

# JOB
# Out-of-range reads in the RTL give x in the reference, which the netlist may fill
# with any value, so x is a don't-care whenever the reference has one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
  golden_x=dont_care
fi
clock_list=$(printf "'%s', " $clocks | sed 's/, $//')
reset_list=$(printf "%s: 0, " $resets | sed 's/, $//')
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
reset: {$reset_list}
reset_cycles: 8
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 900
EOF

status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
tail -n 5 "$work/run.log"
[ "$status" -eq 0 ] || fail "$top: eqcheck exit code $status (see $work/run.log)"
echo "EQUIV PASS: $top"
