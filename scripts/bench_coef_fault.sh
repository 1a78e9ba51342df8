#!/usr/bin/env bash
# Coefficient write fault in the bench
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/coef_fault
threads=${THREADS:-4}
design_json=${DESIGN_JSON:-design.json}
runs=(regs bist)
started=$SECONDS
mkdir -p "$out"

fail() {
    echo "bench_coef_fault: FAIL, $*"
    exit 1
}

# Read the design and its bench from design.json
settings=$(python3 - "$design_json" <<'EOF'
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
flags = ["-I" + path for path in bench["inc"]] + ["-D" + name for name in bench.get("defines") or []]
print("rtl_files=" + shlex.quote(" ".join(design["files"])))
print("bench_top=" + shlex.quote(bench["top"]))
print("bench_files=" + shlex.quote(" ".join(bench["files"])))
print("bench_flags=" + shlex.quote(" ".join(flags)))
print("timescale=" + shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("period_ns=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
EOF
) || fail "$design_json cannot be read"
eval "$settings"

# Take the cell, pad and SRAM models of the final-netlist simulations
SIMS=$out tag=bench_coef_fault source tests/sims/sim_setup.sh

# Copy the RTL and gate the host write with the receiver reset in the copy
fault_dir=$out/fault
rm -rf "$fault_dir"
for file in $rtl_files; do
    mkdir -p "$fault_dir/$(dirname "$file")"
    cp "$file" "$fault_dir/$file" || fail "cannot copy $file"
done
target=$fault_dir/rtl/corr_seq.v
original='wire write_go = coef_wr_req & ~coef_wr_ack & ~bist_en & slot_free;'
changed='wire write_go = coef_wr_req \& ~coef_wr_ack \& ~bist_en \& rx_rst_n \& slot_free;'
matches=$(grep -cF "$original" "$target")
[ "$matches" -eq 1 ] || fail "write_go matches $matches times in rtl/corr_seq.v, expected once"
sed -i "s/$original/$changed/" "$target"
[ "$(grep -cF '~bist_en & rx_rst_n & slot_free;' "$target")" -eq 1 ] || fail "the substitution did not take in $target"
echo "bench_coef_fault: write_go in $target is gated by rx_rst_n"

# Build the black-box bench around one copy of the design
build() {
    local name="$1" root="$2"
    local design=()
    for file in $rtl_files; do
        design+=("$root/$file")
    done
    echo "bench_coef_fault: building the bench on the $name RTL with Verilator, log in $out/build_$name.log"
    rm -rf "$out/obj_$name"
    verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL $bench_flags \
        --x-initial unique --x-assign unique --top-module "$bench_top" -j "$threads" --build-jobs "$threads" \
        -Mdir "$out/obj_$name" -o bench "${models[@]}" "${design[@]}" $bench_files \
        > "$out/build_$name.log" 2>&1 || fail "Verilator could not build the $name bench, see $out/build_$name.log"
}

run() {
    local name="$1" test="$2"
    local log=$out/${name}_$test.log
    echo "bench_coef_fault: running +test=$test on the $name RTL, log in $log"
    timeout 600 "$out/obj_$name/bench" +verilator+seed+1 +test="$test" +period_ns="$period_ns" > "$log" 2>&1
    grep -E "^BENCH (PASS|FAIL:)" "$log" | sed "s/^/bench_coef_fault:   /"
}

# Build both benches side by side
build clean . &
clean_build=$!
build fault "$fault_dir" &
fault_build=$!
wait "$clean_build" || exit 1
wait "$fault_build" || exit 1

# The unmodified RTL must pass, so that a broken build cannot pass as a caught fault
for test in "${runs[@]}"; do
    run clean "$test"
    log=$out/clean_$test.log
    grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" || fail "+test=$test fails on the unmodified RTL"
done

# Each run must fail on the fault, and in a coefficient check
for test in "${runs[@]}"; do
    run fault "$test"
    log=$out/fault_$test.log
    grep -q "^BENCH FAIL" "$log" || fail "+test=$test passed with write_go gated by rx_rst_n"
    grep -E "^BENCH FAIL at [0-9.]+ ns: coefficient word.*: STATUS" "$log" | head -2 | sed "s/^/bench_coef_fault:   /"
    grep -qE "^BENCH FAIL at [0-9.]+ ns: coefficient word.*: STATUS" "$log" \
        || fail "+test=$test failed, but not in a coefficient word's STATUS check"
done

echo "bench_coef_fault: PASS, regs and bist pass on the RTL and catch write_go gated by rx_rst_n ($((SECONDS - started)) s)"
