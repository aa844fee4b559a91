#!/bin/bash
# Outputs after reset in Poppy: tools/sim_reset_x.sh [-n NETLIST] [-p RTL_PATCH] [-a PORT,...] DESIGN_JSON OUT_DIR
set -euo pipefail

# OPTIONS
# The design file's RTL runs unless -n names a netlist. -p patches a copy of the RTL, and -a lists outputs that may
# stay unknown, which the log still reports.
netlist=""
patch_file=""
allow=""
while getopts "n:p:a:" option; do
  case $option in
    n) netlist=$(readlink -e "$OPTARG") ;;
    p) patch_file=$(readlink -e "$OPTARG") ;;
    a) allow=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ -n "$netlist" ] && [ -n "$patch_file" ]; then
  echo "a patch applies to the RTL only" >&2
  exit 2
fi
root=$(pwd)
design_json=$(readlink -e "$1")
mkdir -p "$2"
out=$(readlink -f "$2")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${SIM_THREADS:-4}
rm -rf "$out"/{rtl,sim.log,time.txt}

# DESIGN
# The RTL instantiates the clock gate cell and the SRAM, so both take the kit's models.
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
if [ -n "$netlist" ]; then
  sources=("$netlist")
  options=(-nospecify)
else
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
  if [ -n "$patch_file" ]; then
    mkdir -p "$out/rtl"
    for source in "${sources[@]}"; do
      mkdir -p "$out/rtl/$(dirname "$source")"
      cp "$root/$source" "$out/rtl/$source"
    done
    patch -s -d "$out/rtl" -p1 < "$patch_file"
    sources=("${sources[@]/#/$out/rtl/}")
  else
    sources=("${sources[@]/#/$root/}")
  fi
  options=()
fi

# RUN
cd "$out"
status=0
/usr/bin/time -q -o time.txt -f 'simulation wall %e s, peak %M kB' \
  poppy sim --top reset_x_tb -DFUNCTIONAL "${options[@]}" --threads "$threads" --build-threads "$threads" \
  "${models[@]}" "${sources[@]}" "$root/scripts/reset_x_tb.sv" ${allow:++allow_x=$allow} > sim.log 2>&1 || status=$?
grep -E '^(X |FAIL|ok|allowed|RESET X)' sim.log || tail -n 20 sim.log
cat time.txt
grep -q '^RESET X PASS' sim.log && [ "$status" = 0 ]
