#!/usr/bin/env bash
# Sign-off extraction with the metal fill
set -uo pipefail
cd "$(dirname "$0")/.."

build="$1"
from="$2"
out="$3"
threads="${THREADS:-4}"
klayout_env=(env PDK=ihp-sg13g2 KLAYOUT_PATH="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout")
mkdir -p "$out"

fail() {
  echo "fill_extract: FAIL, $*"
  exit 1
}

# Fill a copy of the database as the finishing stage would, and stream it
echo "fill_extract: filling a copy of $from.odb"
FROM_DB="$build/$from.odb" TO_DEF="$out/trial.def" openroad -no_init -threads "$threads" -exit \
  -log "$out/fill_trial.log" flow/fill_trial.tcl > /dev/null || fail "no trial fill of $from.odb"
"${klayout_env[@]}" klayout -n sg13g2 -zz -r scripts/stream_gds.py -rd build="$build" -rd def="$out/trial.def" \
  -rd output="$out/trial.gds" > "$out/stream.log" 2>&1 || fail "no GDS of the trial fill"
"${klayout_env[@]}" klayout -n sg13g2 -zz -r scripts/fill_frontend.py -rd input="$out/trial.gds" \
  -rd output="$out/trial_filled.gds" > "$out/fill.log" 2>&1 || fail "no front-end and metal fill"

# Put the fill boxes on the ground net of another copy, where the extractor sees them
$PYTHON_EXE scripts/fill_shapes.py "$out/trial_filled.gds" "$out/fill_shapes.txt" || fail "no fill boxes"
BUILD="$build" FILL_FROM="$from" FILL_TO="${from}_fill" FILL_SHAPES="$out/fill_shapes.txt" \
  openroad -no_init -exit -log "$out/fill_timing.log" flow/fill_timing.tcl > /dev/null || fail "no filled copy"
grep -E "^fill_timing:" "$out/fill_timing.log"

# Extract the filled copy and the database itself with the sign-off's own extraction. Grounded fill adds capacitance,
# which bounds setup at the slow corner, while hold at the fast corner is judged without it, as the sign-off does.
# The two runs share the threads, since each also times every mode and corner.
echo "fill_extract: extracting ${from}_fill.odb and $from.odb"
jobs=$(( threads > 1 ? threads / 2 : 1 ))
signoff run signoff/pdet.toml --only parasitics -D build="$build" -D final="${from}_fill" --out "$out/signoff" \
  -j "$jobs" > "$out/signoff.log" 2>&1 &
filled=$!
signoff run signoff/pdet.toml --only parasitics -D build="$build" -D final="$from" --out "$out/plain" \
  -j "$jobs" > "$out/plain.log" 2>&1 &
plain=$!
wait $filled
wait $plain
parasitics="$out/signoff/parasitics"
test -s "$parasitics/slow_1p08V_125C.spef" || fail "no extraction of ${from}_fill.odb"
test -s "$out/plain/parasitics/fast_1p32V_m40C.spef" || fail "no extraction of $from.odb"
mv "$parasitics/fast_1p32V_m40C.spef" "$parasitics/fast_1p32V_m40C_fill.spef"
cp "$out/plain/parasitics/fast_1p32V_m40C.spef" "$parasitics/fast_1p32V_m40C.spef"
rm -f "$build/${from}_fill.odb"
echo "fill_extract: slow corner with the fill, fast corner without it, in $parasitics"
