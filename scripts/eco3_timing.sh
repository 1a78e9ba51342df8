#!/usr/bin/env bash
# Timing of one database of eco3 in every mode at both corners
set -uo pipefail
cd "$(dirname "$0")/.."

db="$1"
parasitics="$2"
prefix="$3"
changed="$4"
estimate="${ESTIMATE:-0}"
build="${BUILD:-build/pdet_eco3}"
logs="$build/logs"
misses="$build/timing/${prefix}_misses.txt"
modes="func capture bist shift tap"
mkdir -p "$logs" "$(dirname "$misses")"
rm -f "$misses"

# Time five sessions at a time, each one mode at one corner, the slow corner on the extraction with the fill grounded
for mode in $modes; do for corner in slow fast; do echo "$mode $corner"; done; done |
  xargs -P 5 -L 1 sh -c '
    spef='"$parasitics"'/$([ "$1" = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef
    test -s "$spef" || { echo "eco3_timing: FAIL, no extraction $spef"; exit 1; }
    MODE=$0 CORNER=$1 FROM_DB='"$db"' SPEF=$spef BUILD='"$build"' CHANGED='"$changed"' ESTIMATE='"$estimate"' openroad -no_init -threads 2 -exit \
      -log '"$logs/$prefix"'_$0_$1.log flow/eco3/timing.tcl > /dev/null; exit 0'

# Collect the figures and the mode and corner pairs that miss
missed=""
for mode in $modes; do for corner in slow fast; do
  log="$logs/${prefix}_${mode}_$corner.log"
  if ! grep -qE "^eco3_timing: $mode at the $corner corner, worst setup" "$log" 2>/dev/null; then
    echo "eco3_timing: FAIL, no timing of $mode at the $corner corner in $log"
    exit 1
  fi
  grep -hE "^eco3_timing:" "$log"
  grep -q "^eco3_timing: FAIL" "$log" && missed="$missed$mode $corner"$'\n'
done; done
printf "%s" "$missed" > "$misses"
if [ -n "$missed" ]; then
  echo "eco3_timing: $(wc -l < "$misses") mode and corner pairs miss on $db"
  exit 1
fi
echo "eco3_timing: every mode meets timing at both corners on $db"
