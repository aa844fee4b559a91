#!/bin/bash
# eqcheck run: tools/equiv.sh [-u UNIT] DESIGN_JSON NETLIST OUT_DIR STAGES_DIR
set -euo pipefail

# OPTIONS
# -u compares one unit of the RTL alone, with its clock clk, its reset rst_n and its test_en held low. With that one
# clock eqcheck holds the reset over four ticks, where it applies the block's two resets at once.
unit=""
while getopts "u:" option; do
  case $option in
    u) unit=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
design_json=$1
netlist=$2
stages=$4
mkdir -p "$3"
root=$(pwd)
# eqcheck refuses paths through a symbolic link and inputs in its working folder.
work=$(readlink -f "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/verdict.txt"
mkdir -p "$work/in"

# DESIGN
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
mapfile -t clocks < <(python3 -c 'import json, sys; print("\n".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design_json")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")

# REFERENCE AND NETLIST
# A unit is compared as it stands. The block's RTL ties the scan outputs low and the chains drive them, so they are
# compared in neither design, and the netlist is copied with scan_out as an inner wire.
if [ -n "$unit" ]; then
  top=$unit
  clocks=(clk)
  gatesyn ref --top "$top" --lib "${libs[0]}" --lib "${libs[1]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]/#/$root/}"
  cp "$netlist" "$work/in/net.v"
else
  gatesyn ref --top "$top" --lib "${libs[0]}" --lib "${libs[1]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]/#/$root/}"
  python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(');')
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'^(\s*)output(\s+\[31:0\]\s+scan_out\s*;)', r'\1wire\2', body, count=1, flags=re.M)
open(sys.argv[2], 'w').write(head + sep + body)
PY
  grep -q 'wire \[31:0\] scan_out;' "$work/in/net.v"
fi

# The stages of synthesis guide the search, and nothing in them is believed.
cp -r "$(readlink -f "$stages")" "$work/in/stages"

# JOB
# The scan enable is held low, so every scan flop loads its functional input. The two clocks are unrelated, so the
# guard against pulses on clocks and crossings is off and crossings are left to timing and the sign-off.
# Both designs start from their resets, held over the synchronizer stages, because from any start state the search
# relates no registers. Each quad's RTL can read past the end of chan_port, an x in the reference that the netlist may
# fill with any value.
clock_list=$(printf "'%s', " "${clocks[@]}")
lib_list=$(printf "'%s', " "${libs[@]}")
constants="scan_en: 0"
reset="core_rst_n: 0, hresetn: 0"
if [ -n "$unit" ]; then
  constants="test_en: 0"
  reset="rst_n: 0"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clock_list%, }]
hints: ['in/stages']
constants: {$constants}
reset: {$reset}
reset_cycles: 4
control_rule: off
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
/usr/bin/time -f 'eqcheck wall %e s, peak %M kB' eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status"

# VERDICT
# Exit 1 comes only with a run from reset on which the designs part, and exit 2 with neither that nor a proof, so an
# undecided run is never read as a difference.
case $status in
  0) verdict="EQUIV EQUAL" ;;
  1) verdict="EQUIV NOT EQUAL" ;;
  *) verdict="EQUIV NO ANSWER" ;;
esac
{
  echo "$verdict"
  if [ "$status" = 1 ]; then
    python3 - report.json <<'PY'
import json, sys
comparison = json.load(open(sys.argv[1]))["comparison"]
for difference in comparison["differences"]:
    print(f"difference at {difference['golden']} in frame {difference['frames']} from reset")
PY
  fi
} | tee verdict.txt
exit $status
