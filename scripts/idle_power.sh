#!/usr/bin/env bash
# Idle power against full load
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/pdet}
netlist=${1:-${NETLIST:-$build/6_final.v}}
database=${2:-${DATABASE:-$build/6_final.odb}}
design_json=${DESIGN_JSON:-design.json}
out=${POWER_DIR:-build/power}
threads=${THREADS:-4}
idle_test=${IDLE_TEST:-idle}
parasitics=${POWER_PARASITICS:-extract}
limit_pct=15
mkdir -p "$out"

fail() {
    echo "idle_power: FAIL, $*"
    exit 1
}

# Check the inputs
for file in "$netlist" "$database" "$design_json" tests/power/power_dump.sv; do
    [ -f "$file" ] || fail "no $file"
done
case $parasitics in
    extract|placement) ;;
    *) fail "POWER_PARASITICS must be extract or placement" ;;
esac
echo "idle_power: netlist $netlist, database $database, design $design_json, parasitics by $parasitics"

# Read the design and its bench from design.json
settings=$(python3 - "$design_json" <<'EOF'
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
flags = ["-I" + path for path in bench["inc"]] + ["-D" + name for name in bench.get("defines") or []]
print("rtl_files=" + shlex.quote(" ".join(design["files"])))
print("bench_files=" + shlex.quote(" ".join(bench["files"])))
print("bench_flags=" + shlex.quote(" ".join(flags)))
print("timescale=" + shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("period_ns=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
EOF
) || fail "$design_json cannot be read"
eval "$settings"

# Build cell models from the typical Liberty, and keep the signals inside them out of the dump
cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cell_models=$out/cells_liberty.v
if [ ! -f "$cell_models" ] || [ "$cell_liberty" -nt "$cell_models" ]; then
    echo "idle_power: building cell models from $cell_liberty"
    yosys -q -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $cell_models.$$" \
        || fail "yosys could not read $cell_liberty"
    awk '
        /^module / {
            split($0, header, /[(),; ]+/)
            delete ports
            for (i = 3; i in header; i++) ports[header[i]] = 1
            quiet = 0
        }
        /^  (reg|wire) / && !quiet {
            name = $NF
            sub(/;$/, "", name)
            if (!(name in ports)) {
                print "  /* verilator tracing_off */"
                quiet = 1
            }
        }
        /^endmodule/ && quiet { print "  /* verilator tracing_on */" }
        { print }' "$cell_models.$$" > "$cell_models" || fail "could not write $cell_models"
    rm -f "$cell_models.$$"
fi

# The clock gate has no Liberty function, and the bond pads no function at all
kit_refs=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$cell_models"
    tests/sims/sg13g2_slgcp_1.v
    tests/sims/bondpad_70x70.v
    "$kit_refs/sg13g2_io/verilog/sg13g2_io.v"
    "$kit_refs/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit_refs/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit_refs/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit_refs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Build the bench around a design, skipping the build when its sources are unchanged. Synthesis names many cells
# with a leading underscore (u_lane_a._1657_), and Verilator leaves such names out of a dump unless told otherwise.
build() {
    local name="$1"
    shift
    local sources=("${models[@]}" "$@" $bench_files tests/power/power_dump.sv)
    local flags=(--binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN
        -DFUNCTIONAL $bench_flags --timescale "$timescale" --top-module power_dump)
    local key
    key=$( (echo "${flags[@]}"; cat "${sources[@]}") | sha1sum | cut -c1-16)
    if [ -x "$out/obj_$name/power_$name" ] && [ "$(cat "$out/obj_$name/key" 2>/dev/null)" = "$key" ]; then
        echo "idle_power: $name bench is up to date"
        return 0
    fi
    echo "idle_power: building the $name bench with Verilator, log in $out/build_$name.log"
    rm -rf "$out/obj_$name"
    verilator "${flags[@]}" -Mdir "$out/obj_$name" -o "power_$name" -j "$threads" --build-jobs "$threads" \
        "${sources[@]}" > "$out/build_$name.log" 2>&1 \
        || fail "Verilator could not build the $name bench, see $out/build_$name.log"
    echo "$key" > "$out/obj_$name/key"
}

figure() {
    awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1"
}

bench_passed() {
    grep -q "^BENCH PASS" "$1" && ! grep -q "BENCH FAIL" "$1"
}

# Take the windows from the RTL, which is cycle-exact with the netlist and far faster
build rtl $rtl_files
declare -A window
for test in workload idle; do
    log=$out/rtl_$test.log
    echo "idle_power: running +test=$test on the RTL"
    "$out/obj_rtl/power_rtl" +test=$test +period_ns=$period_ns > "$log" 2>&1
    bench_passed "$log" || fail "+test=$test does not pass on the RTL, see $log"
done
window[load]="workload $(figure $out/rtl_workload.log load_start_ns) $(figure $out/rtl_workload.log load_end_ns)"
case $idle_test in
    idle) window[idle]="idle $(figure $out/rtl_idle.log idle_start_ns) $(figure $out/rtl_idle.log idle_end_ns)" ;;
    workload) window[idle]=${window[load]} ;;
    *) fail "IDLE_TEST must be idle or workload" ;;
esac
for run in load idle; do
    read -r test from to <<< "${window[$run]}"
    [[ "$from" =~ ^[0-9]+$ && "$to" =~ ^[0-9]+$ && $to -gt $from ]] \
        || fail "no $run window in the RTL log of +test=$test"
    echo "idle_power: $run window from +test=$test, $from ns to $to ns"
done

# Simulate the netlist and keep the chip's activity inside one window
dump() {
    local run="$1" test="$2" from="$3" to="$4"
    local log=$out/netlist_$run.log
    local vcd=$out/${test}_${from}_${to}.vcd.gz
    local key
    key=$(cat "$out/obj_netlist/key")
    if [ -f "$vcd" ] && [ "$(cat "$vcd.key" 2>/dev/null)" = "$key" ]; then
        echo "idle_power: $run activity reused from $vcd"
        return 0
    fi
    rm -f "$vcd" "$vcd.key" "$vcd.end" "$out/$run.fifo"
    mkfifo "$out/$run.fifo"

    # Verilator cannot stop a dump, so the file is cut at the time stamp that window_end makes, which then becomes
    # the last time that read_vcd sees. sed reads on to the end of the stream to keep the simulation from writing
    # into a closed pipe. The bench's real-valued changes are dropped, because read_vcd takes the identifier after
    # such a value for a time stamp when it begins with # (r-1000000000 #b$) and stops with "stoll".
    local end="#${to}000"
    (LC_ALL=C sed -n -e "/^r/d" -e "1,/^$end\$/p" -e "/^$end\$/w $vcd.end" < "$out/$run.fifo" | gzip -1 > "$vcd") &
    local cutter=$!

    echo "idle_power: running +test=$test on the netlist, dumping $from ns to $to ns, log in $log"
    local start=$SECONDS
    "$out/obj_netlist/power_netlist" +test=$test +period_ns=$period_ns +power_from_ns=$from +power_to_ns=$to \
        +power_vcd="$out/$run.fifo" > "$log" 2>&1
    wait $cutter || fail "could not write $vcd"
    rm -f "$out/$run.fifo"
    [ "$(cat "$vcd.end" 2>/dev/null)" = "$end" ] || { rm -f "$vcd"; fail "the $run dump has no time stamp at $to ns"; }
    echo "idle_power: $run netlist run took $((SECONDS - start)) s, $(du -h "$vcd" | cut -f1) of VCD"
    bench_passed "$log" || fail "+test=$test does not pass on the netlist, see $log"

    # The netlist must put the window where the RTL did
    local figure_from figure_to
    case $test in
        workload) figure_from=load_start_ns; figure_to=load_end_ns ;;
        idle) figure_from=idle_start_ns; figure_to=idle_end_ns ;;
    esac
    [ "$(figure $log $figure_from) $(figure $log $figure_to)" = "$from $to" ] \
        || fail "the netlist gives the $run window as $(figure $log $figure_from) to $(figure $log $figure_to) ns"
    echo "$key" > "$vcd.key"
}

build netlist "$netlist"
pids=()
dump load ${window[load]} &
pids+=($!)
if [ "${window[idle]}" != "${window[load]}" ]; then
    dump idle ${window[idle]} &
    pids+=($!)
fi
for pid in "${pids[@]}"; do
    wait $pid || fail "a netlist run failed"
done

# Measure both windows at each corner, every corner in an OpenROAD session of its own with only its Liberty
read -r test from to <<< "${window[load]}"
load_vcd=$out/${test}_${from}_${to}.vcd.gz
read -r test from to <<< "${window[idle]}"
idle_vcd=$out/${test}_${from}_${to}.vcd.gz
report=$out/idle_power
[ "$idle_test" = idle ] || report=$out/idle_power_$idle_test
figures_pattern="^idle_power: [A-Za-z0-9_]+ full load [0-9]+\.[0-9]{3} mW, idle [0-9]+\.[0-9]{3} mW, ratio [0-9]+\.[0-9]%$"
declare -A figures
for corner in typ slow fast; do
    log=${report}_$corner.log
    echo "idle_power: measuring power at the $corner corner with OpenROAD, log in $log"
    POWER_DB=$database POWER_SCOPE=power_dump/tb/dut POWER_CORNER=$corner POWER_PARASITICS=$parasitics \
        LOAD_VCD=$load_vcd IDLE_VCD=$idle_vcd \
        openroad -no_init -threads "$threads" -exit -log "$log" scripts/idle_power.tcl > /dev/null
    status=$?
    grep -E "^idle_power:" "$log" > "${report}_$corner.rpt"

    # Show the judged corner in full, and only the views and totals of the others
    if [ $corner = typ ]; then
        grep -vE "$figures_pattern" "${report}_$corner.rpt"
    else
        grep -E "reads|nearest view|leaves out|parasitics|pins annotated|FAIL" "${report}_$corner.rpt"
    fi
    [ $status -eq 0 ] || fail "the $corner session ended with status $status, see $log"
    [ "$(grep -cE "$figures_pattern" "${report}_$corner.rpt")" -eq 1 ] || fail "no figures for the $corner corner in $log"
    line=$(grep -E "$figures_pattern" "${report}_$corner.rpt")
    figures[$corner]=${line#idle_power: }
done

# Judge the typical corner, where the sign-off takes its power, and give the others as information
read -r typ_name _ _ load_mw _ _ idle_mw _ <<< "${figures[typ]}"
{
    echo "idle_power: ${figures[typ]} (limit $limit_pct%)"
    echo "idle_power: ${figures[slow]} (information only)"
    echo "idle_power: ${figures[fast]} (information only)"
    echo "idle_power: the $limit_pct% limit is judged at $typ_name alone, the corner of the sign-off's power"
} | tee "$report.rpt"
if awk -v idle="$idle_mw" -v load="$load_mw" -v limit="$limit_pct" 'BEGIN { exit !(100 * idle <= limit * load) }'; then
    echo "idle_power: PASS" | tee -a "$report.rpt"
    exit 0
fi
echo "idle_power: FAIL" | tee -a "$report.rpt"
exit 1
