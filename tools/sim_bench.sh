#!/bin/bash
# One bench run in Poppy: tools/sim_bench.sh [-p RTL_PATCH] [-b BENCH_FILE] DESIGN_JSON OUT_DIR PLUSARG...
set -euo pipefail

# OPTIONS
# -p patches a copy of the design file's RTL; -b adds a file to the bench (the marker probe binds itself into it).
patch_file=""
extra_bench=()
while getopts "p:b:" option; do
  case $option in
    p) patch_file=$(readlink -e "$OPTARG") ;;
    b) extra_bench+=("$(readlink -e "$OPTARG")") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 3 ] || { echo "usage: $0 [-p RTL_PATCH] [-b BENCH_FILE] DESIGN_JSON OUT_DIR PLUSARG..." >&2; exit 2; }
root=$(pwd)
design_json=$(readlink -e "$1")
mkdir -p "$2"
out=$(readlink -f "$2")
shift 2
plusargs=("$@")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${SIM_THREADS:-4}
rm -rf "$out"/{case,sim.log,time.txt,summary.txt}

# DESIGN AND BENCH
# Paths in a design file are taken from the project root, unless they are absolute (the ECO revision's copy may be).
read_design() {
  python3 - "$design_json" "$root" "$1" <<'PYTHON'
import json, os, sys
design = json.load(open(sys.argv[1]))
root, part = sys.argv[2], sys.argv[3]
if part == "rtl":
    items = [os.path.join(root, path) for path in design["files"]]
elif part == "bench":
    items = [os.path.join(root, path) for path in design["bench"]["files"]]
elif part == "inc":
    items = ["+incdir+" + os.path.join(root, path) for path in design["bench"].get("inc", [])]
elif part == "defines":
    items = [f"-D{name}={value}" for name, value in design.get("defines", {}).items()]
else:
    items = [design["bench"]["top"]]
for item in items:
    print(item)
PYTHON
}
mapfile -t sources < <(read_design rtl)
mapfile -t bench < <(read_design bench)
mapfile -t includes < <(read_design inc)
mapfile -t defines < <(read_design defines)
top=$(read_design top)
if [ -n "$patch_file" ]; then
  mkdir -p "$out/case/rtl"
  cp "${sources[@]}" "$out/case/rtl/"
  patch -s -d "$out/case" -p1 < "$patch_file"
  for index in "${!sources[@]}"; do
    sources[index]=$out/case/rtl/$(basename "${sources[index]}")
  done
fi

# RUN
# The clock gate cell and the SRAM take the kit's models.
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
cd "$out"
status=0
/usr/bin/time -q -o time.txt -f 'simulation wall %e s, peak %M kB' \
  poppy sim --top "$top" -DFUNCTIONAL "${defines[@]}" --threads "$threads" --build-threads "$threads" "${includes[@]}" \
  "${models[@]}" "${sources[@]}" "${bench[@]}" "${extra_bench[@]}" "${plusargs[@]}" > sim.log 2>&1 || status=$?
cat time.txt

# RESULT
# A run passes when the simulator exits 0 and the log holds BENCH PASS and no BENCH FAIL.
errors=$(grep -c '^ERROR' sim.log || true)
if grep -q '^BENCH FAIL' sim.log; then
  verdict="BENCH FAIL"
elif grep -q '^BENCH PASS' sim.log; then
  verdict="BENCH PASS"
else
  verdict="BENCH FAIL (no result)"
fi
[ "$status" = 0 ] || verdict="BENCH FAIL (simulator exit $status)"
echo "${plusargs[*]}: $verdict, $errors errors, $(cut -d, -f1 time.txt)" > summary.txt
cat summary.txt
[ "$verdict" = "BENCH PASS" ]
