#!/usr/bin/env bash
# Coefficient word at the edge of a march start
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/march_edge
threads=${THREADS:-4}
runs=(tap)
started=$SECONDS
mkdir -p "$out"

fail() {
    echo "bench_march_edge_fault: FAIL, $*"
    exit 1
}

# Patch two copies: release 1.3, and release 1.2's RTL under the same bench
echo "bench_march_edge_fault: patching the release 1.3 sources into $out/rel13"
rm -rf "$out/rel13" "$out/rel12"
bash eco/eco3/apply.sh "$out/rel13" > "$out/apply_rel13.log" 2>&1 \
    || fail "eco/eco3/apply.sh failed, see $out/apply_rel13.log"
echo "bench_march_edge_fault: patching release 1.2's RTL with the release 1.3 bench into $out/rel12"
bash eco/eco2/apply.sh "$out/rel12" > "$out/apply_rel12.log" 2>&1 \
    || fail "eco/eco2/apply.sh failed, see $out/apply_rel12.log"
patch -d "$out/rel12" -p1 --no-backup-if-mismatch --quiet < eco/eco3/test.patch >> "$out/apply_rel12.log" 2>&1 \
    || fail "eco/eco3/test.patch does not apply on release 1.2, see $out/apply_rel12.log"

# Make sure the two copies differ in the RTL alone
grep -q "bist_go | bist_en" "$out/rel13/rtl/corr_seq.v" || fail "the release 1.3 copy lacks the held write"
grep -q "bist_go" "$out/rel12/rtl/corr_seq.v" && fail "the release 1.2 copy already holds the write"
diff -r "$out/rel13/tb" "$out/rel12/tb" > /dev/null || fail "the two copies have different benches"

# Read the design and its bench from one copy's design.json
settings() {
    python3 - "$1" <<'EOF'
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
}

# Take the cell, pad and SRAM models of the final-netlist simulations
SIMS=$out tag=bench_march_edge_fault source tests/sims/sim_setup.sh

# Build the black-box bench of one copy
build() {
    local name="$1"
    local values
    values=$(settings "$out/$name/design.json") || fail "$out/$name/design.json cannot be read"
    eval "$values"
    echo "bench_march_edge_fault: building the $name bench with Verilator, log in $out/build_$name.log"
    rm -rf "$out/obj_$name"
    verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL $bench_flags \
        --x-initial unique --x-assign unique --top-module "$bench_top" -j "$threads" --build-jobs "$threads" \
        -Mdir "$out/obj_$name" -o bench "${models[@]}" $rtl_files $bench_files \
        > "$out/build_$name.log" 2>&1 || fail "Verilator could not build the $name bench, see $out/build_$name.log"
}

run() {
    local name="$1" test="$2"
    local log=$out/${name}_$test.log
    local begun=$SECONDS
    echo "bench_march_edge_fault: running +test=$test on $name, log in $log"
    timeout 600 "$out/obj_$name/bench" +verilator+seed+1 +test="$test" +period_ns="$period_ns" > "$log" 2>&1
    grep -E "^BENCH (PASS|FAIL:)" "$log" | sed "s/^/bench_march_edge_fault:   /"
    echo "bench_march_edge_fault:   $((SECONDS - begun)) s, $(grep -oE 'finish at [0-9.]+ ?[munp]?s' "$log" | tail -1)"
}

# Build both benches side by side, two threads each
threads=$(( threads > 1 ? threads / 2 : 1 ))
build rel13 &
rel13_build=$!
build rel12 &
rel12_build=$!
wait "$rel13_build" || exit 1
wait "$rel12_build" || exit 1
eval "$(settings "$out/rel13/design.json")"

# Release 1.3 must pass, so that a broken bench cannot pass as a caught fault
for test in "${runs[@]}"; do
    run rel13 "$test"
    log=$out/rel13_$test.log
    grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" || fail "+test=$test fails on release 1.3"
    [ "$(grep -cE "march edge: .* position -?[0-9]: last SCLK edge" "$log")" -eq 27 ] \
        || fail "+test=$test on release 1.3 did not confirm all 27 march edge positions"
done

# Release 1.2 must fail, and on the word at the take alone
for test in "${runs[@]}"; do
    run rel12 "$test"
    log=$out/rel12_$test.log
    grep -q "^BENCH FAIL" "$log" || fail "+test=$test passed on release 1.2, which loses the word at the take"
    pattern="^BENCH FAIL at [0-9.]+ ns: march edge: .* position -1: STATUS"
    grep -E "^BENCH FAIL at" "$log" | head -4 | sed "s/^/bench_march_edge_fault:   /"
    [ "$(grep -cE "$pattern" "$log")" -eq 3 ] \
        || fail "+test=$test on release 1.2 did not fail on the STATUS of the word at the take in all three marches"
    grep -E "^BENCH FAIL at [0-9.]+ ns: march edge: .* position [+-]?[0-9]+: STATUS" "$log" | grep -qv "position -1:" \
        && fail "+test=$test on release 1.2 failed on the STATUS of a word away from the take"
    grep -q "bench timing" "$log" && fail "+test=$test on release 1.2 missed a planned edge"
done

echo "bench_march_edge_fault: PASS, the tap run passes on release 1.3 and catches the word lost at the take on release 1.2" \
    "($((SECONDS - started)) s)"
