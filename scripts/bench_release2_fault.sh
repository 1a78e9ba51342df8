#!/usr/bin/env bash
# Release 2.0 bench on release 1.3's RTL
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/release2_fault
threads=${THREADS:-4}
runs=(review regs tap)
started=$SECONDS
mkdir -p "$out"

fail() {
    echo "bench_release2_fault: FAIL, $*"
    exit 1
}

# Patch two copies: release 2.0, and the same with release 1.3's versions of the repaired files
echo "bench_release2_fault: patching the release 2.0 sources into $out/rel20"
rm -rf "$out/rel20" "$out/rel13" "$out/rel13_rtl"
bash release2/apply.sh "$out/rel20" > "$out/apply_rel20.log" 2>&1 || fail "release2/apply.sh failed, see $out/apply_rel20.log"
bash eco/eco3/apply.sh "$out/rel13_rtl" > "$out/apply_rel13.log" 2>&1 || fail "eco/eco3/apply.sh failed, see $out/apply_rel13.log"
cp -r "$out/rel20" "$out/rel13"
sed -i "s#$out/rel20/#$out/rel13/#g" "$out/rel13/design.json"
repaired=()
for file in "$out"/rel20/rtl/*.v; do
    name=$(basename "$file")
    [ "$name" = rev_code.v ] && continue
    cmp -s "$file" "$out/rel13_rtl/rtl/$name" && continue
    cp "$out/rel13_rtl/rtl/$name" "$out/rel13/rtl/$name"
    repaired+=("$name")
done
echo "bench_release2_fault: release 1.3's versions of ${repaired[*]} in $out/rel13"
[ ${#repaired[@]} -gt 0 ] || fail "release 2.0 repairs no file"
diff -r "$out/rel20/tb" "$out/rel13/tb" > /dev/null || fail "the two copies have different benches"

# Read the design and its bench from one copy's design.json
settings() {
    python3 - "$1" <<'PYTHON'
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
PYTHON
}

# Take the cell, pad and SRAM models of the final-netlist simulations
SIMS=$out tag=bench_release2_fault source tests/sims/sim_setup.sh

build() {
    local name="$1"
    local values
    values=$(settings "$out/$name/design.json") || fail "$out/$name/design.json cannot be read"
    eval "$values"
    echo "bench_release2_fault: building the $name bench with Verilator, log in $out/build_$name.log"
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
    timeout 600 "$out/obj_$name/bench" +verilator+seed+1 +test="$test" +period_ns="$period_ns" > "$log" 2>&1
    echo "bench_release2_fault: +test=$test on $name: $(grep -cE "^BENCH FAIL" "$log") failure lines," \
        "$(grep -E "^BENCH (PASS|FAIL:)" "$log" | tail -1)"
}

# Build both benches side by side
threads=$(( threads > 1 ? threads / 2 : 1 ))
build rel20 &
rel20_build=$!
build rel13 &
rel13_build=$!
wait "$rel20_build" || exit 1
wait "$rel13_build" || exit 1
eval "$(settings "$out/rel20/design.json")"

# Run the three runs that hold the new cases on both copies at once
for name in rel20 rel13; do
    for test in "${runs[@]}"; do
        run "$name" "$test" &
    done
done
wait

# Release 2.0 must pass, so that a broken bench cannot pass as a caught fault
for test in "${runs[@]}"; do
    log=$out/rel20_$test.log
    grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" || fail "+test=$test fails on release 2.0, see $log"
done

# Release 1.3's RTL must fail every new case, each in its own run
cases=(
    "review|OUT_SHIFT written during replay [0-9]: packet"
    "regs|CNT_STORED read as one word of its low half, then its high half, across the carry"
    "review|ADC stop with the detecting sweep queued, WATCH 12: STATUS"
    "review|restart after the stop with the last sweep of a window queued: a commit replaying"
    "review|SEARCH_EN cleared inside the window, WATCH 30: STATUS while SEARCH_EN is 0"
    "review|SEARCH_EN cleared inside the window, WATCH 30: DET_PEAK [0-9]+ holds sample [0-9]+, stored in the pause"
    "review|SEARCH_EN cleared inside the window, WATCH 30: packet [0-9]+ word [0-9]+ replays sample"
    "review|LEAD_IN raised from 0 to 60 inside the window after a receiver reset: DET_START"
    "tap|TMS reset from Shift-DR under instruction 0100, TCK stopped: STATUS 20 core cycles"
    "tap|BIST_CTRL with TCK stopped in Update-IR: STATUS 20 core cycles"
    "tap|march started with TCK stopped in Update-DR"
    "tap|TMS reset from Shift-DR under SCAN, TCK stopped"
)
missed=0
for entry in "${cases[@]}"; do
    test=${entry%%|*}
    pattern=${entry#*|}
    if grep -qE "^BENCH FAIL at [0-9.]+ ns: $pattern" "$out/rel13_$test.log"; then
        echo "bench_release2_fault:   caught in $test: $pattern"
    else
        echo "bench_release2_fault:   MISSED in $test: $pattern"
        missed=$((missed + 1))
    fi
done
[ $missed -eq 0 ] || fail "$missed of ${#cases[@]} cases passed on release 1.3's RTL"

echo "bench_release2_fault: PASS, the review, regs and tap runs pass on release 2.0 and catch all ${#cases[@]} cases" \
    "on release 1.3's RTL ($((SECONDS - started)) s)"
