#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."
tag=sim_reset_x
source tests/sims/sim_setup.sh

frames=${FRAMES:-200}
status=0

pick_netlist "${1:-}"
name=$(basename "$netlist" .v)

# Run the RTL first, whose datapath registers and SRAMs start unknown
design_json=${DESIGN_JSON:-design.json}
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
if [ ${#rtl[@]} -eq 0 ]; then
    echo "$tag: FAIL, no RTL files read from $design_json"
    exit 1
fi
echo "$tag: RTL from $design_json, ${#rtl[@]} files"
run_bench "reset_x_rtl_$name" reset_x_tb "RESET X PASS" "${rtl[@]}" -- "+frames=$frames" +search || status=1

run_bench "reset_x_$name" reset_x_tb "RESET X PASS" "$netlist" -- "+frames=$frames" +search || status=1

[ $status -eq 0 ] && echo "$tag: PASS" || echo "$tag: FAIL"
exit $status
