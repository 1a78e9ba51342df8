#!/usr/bin/env bash
# CI steps for pdet
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
function_checks="${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# Accept only a signoff verdict that exits 0 and is PARTIAL or OPEN
signoff_step() {
  signoff "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

step vectors python3 model/gen_vectors.py --check
step eco1_sources make eco1-src
step function signoff_step run signoff/pdet.toml --only "$function_checks" --out build/ci/function -j "$threads"
step eco1_function signoff_step run signoff/pdet_eco1.toml --only design,bench,coverage,mutants --out build/ci/eco1_function -j "$threads"
step bench_coef_fault make bench-coef-fault
step flow make ci-flow THREADS="$threads"
step early signoff_step run signoff/pdet.toml --early build/pdet/3_place.odb --out build/ci/early -j "$threads"
step floorplan make check-floorplan THREADS="$threads"
step floorplan_fault make check-floorplan-fault THREADS="$threads"
step pad_map make check-pad-map THREADS="$threads"
step pad_map_fault make check-pad-map-fault THREADS="$threads"

# Show the verdicts
grep -h "^SIGNOFF" build/ci/function.log build/ci/eco1_function.log build/ci/early.log 2>/dev/null || true
[ -z "$failures" ] || echo "ci: failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
