#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."
tag=sim_scan_shift
source tests/sims/sim_setup.sh

pick_netlist "${1:-}"
report=${2:-${BUILD:-build/pdet}/reports/scan_chains.txt}

# Take each chain's length from the flow's report
if [ ! -f "$report" ]; then
    echo "$tag: FAIL, no chain report at $report"
    exit 1
fi
lengths=()
while read -r chain length _; do
    lengths+=("+length$chain=$length")
done < <(awk '$1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ {print $1, $2}' "$report")
if [ ${#lengths[@]} -ne 8 ]; then
    echo "$tag: FAIL, $report lists ${#lengths[@]} chains, expected 8"
    exit 1
fi
echo "$tag: chain lengths from $report: ${lengths[*]//+length/}"

run_bench "scan_shift_$(basename "$netlist" .v)" scan_shift_tb "SCAN SHIFT PASS" "$netlist" -- "${lengths[@]}" || exit 1
echo "$tag: PASS"
