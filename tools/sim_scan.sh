#!/bin/bash
# Scan flush in Poppy: tools/sim_scan.sh NETLIST CHAIN_REPORT OUT_DIR [CASE]
set -euo pipefail
root=$(pwd)
netlist=$(readlink -e "$1")
report=$(readlink -e "$2")
mkdir -p "$3"
out=$(readlink -f "$3")
case=${4:+$(readlink -e "$4")}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${SIM_THREADS:-4}
rm -f "$out"/{chains.log,lengths.txt,case.v,sim.log}

# CHAINS
# The lengths come from the netlist itself and must agree with the stitching report.
trace=(python3 "$root/scripts/scan_chains.py" "$netlist" "$report" --write-lengths "$out/lengths.txt")
if [ -n "$case" ]; then
  trace+=(--case "$case" --write-netlist "$out/case.v")
  netlist=$out/case.v
fi
if ! "${trace[@]}" > "$out/chains.log"; then
  grep -E '^(FAIL|SCAN)' "$out/chains.log"
  exit 1
fi
tail -n 1 "$out/chains.log"

# SHIFT
# The cells run as zero-delay functions (-nospecify) and the SRAM as its functional model.
cd "$out"
status=0
/usr/bin/time -q -o time.txt -f 'simulation wall %e s, peak %M kB' \
  poppy sim --top scan_shift_tb -nospecify -DFUNCTIONAL --threads "$threads" --build-threads "$threads" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$netlist" "$root/scripts/scan_shift_tb.sv" +lengths="$out/lengths.txt" > sim.log 2>&1 || status=$?
grep -E '^(FAIL|SCAN SHIFT)' sim.log || tail -n 20 sim.log
cat time.txt
grep -q '^SCAN SHIFT PASS' sim.log && [ "$status" = 0 ]
