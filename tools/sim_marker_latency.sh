#!/bin/bash
# Marker latency probe in Poppy: tools/sim_marker_latency.sh [-p RTL_PATCH] DESIGN_JSON OUT_DIR
set -euo pipefail

# OPTIONS
# -p patches a copy of the design file's RTL.
patch_args=()
while getopts "p:" option; do
  case $option in
    p) patch_args=(-p "$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
mkdir -p "$2"
out=$(readlink -f "$2")

# RUN
# The bench's workload run, with the probe bound into it (tools/sim_bench.sh).
status=0
"$(dirname "$0")/sim_bench.sh" "${patch_args[@]}" -b tb/stx_marker_probe.sv "$1" "$out" +test=workload \
  > /dev/null || status=$?
cd "$out"
grep -E '^(FAIL|marker latency|MARKER LATENCY|FIGURE marker|test workload|BENCH)' sim.log || tail -n 20 sim.log
cat time.txt

# RESULT
measured=$(sed -n 's/^marker latency: \(.*\), expected [0-9]*$/\1/p' sim.log)
verdict=$(grep -E '^MARKER LATENCY (PASS|FAIL)' sim.log || echo "MARKER LATENCY FAIL (no result)")
bench_verdict=$(grep -E '^BENCH (PASS|FAIL)' sim.log || echo "BENCH FAIL (no result)")
echo "${measured:-no marker measured}, $(cut -d, -f1 time.txt), $bench_verdict, $verdict" > summary.txt
[ "$status" = 0 ] && [ "$verdict" = "MARKER LATENCY PASS" ] && [ "$bench_verdict" = "BENCH PASS" ]
