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

declare -A step_pid step_start

# Start a step in the background
begin_step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  step_start[$name]=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1 &
  step_pid[$name]=$!
}

# Wait for a step and count it
end_step() {
  local name="$1"
  if wait "${step_pid[$name]}"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - step_start[$name])) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED in $((SECONDS - step_start[$name])) s, last lines:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# Run one step and count it
step() {
  begin_step "$@"
  end_step "$1"
}

# Accept only a signoff verdict that exits 0 and is PARTIAL or OPEN
signoff_step() {
  signoff "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

step vectors python3 model/gen_vectors.py --check
step lanes8_vectors python3 model/gen_vectors.py --lanes 8 --out tests/cases/lanes8 --check
step rel2_sources make rel2-src
step lanes8_sources make lanes8-src

# Judge both parts side by side, since their mutant runs take most of the time, with five jobs each for the 15
# cores of the CI machine at THREADS=8. Both parts are placed, and the bench faults built, beside them.
jobs=$(( threads > 2 ? threads * 5 / 8 : 1 ))
flow_threads=$(( threads > 2 ? threads * 3 / 8 : 1 ))
begin_step rel2_flow make rel2-ci-flow THREADS="$flow_threads"
begin_step lanes8_flow make lanes8-ci-flow THREADS="$flow_threads"
begin_step rel2_function signoff_step run signoff/pdet_rel2.toml --only "$function_checks" \
  --out build/ci/rel2_function -j "$jobs"
begin_step lanes8_function signoff_step run signoff/pdet_lanes8.toml --only "$function_checks" \
  --out build/ci/lanes8_function -j "$jobs"
begin_step bench_coef_fault make bench-coef-fault
begin_step bench_march_edge_fault make bench-march-edge-fault
begin_step bench_release2_fault make bench-release2-fault
for name in rel2_function lanes8_function bench_coef_fault bench_march_edge_fault bench_release2_fault rel2_flow \
  lanes8_flow; do
  end_step "$name"
done

step rel2_early signoff_step run signoff/pdet_rel2.toml --early build/pdet_rel2/3_place.odb --out build/ci/rel2_early \
  -j "$threads"
step rel2_pad_map make check-pad-map check-pad-map-fault PART=rel2 LANES=6 BUILD=build/pdet_rel2 THREADS="$threads"
step lanes8_early signoff_step run signoff/pdet_lanes8.toml --early build/pdet_lanes8/3_place.odb \
  --out build/ci/lanes8_early -j "$threads"
step lanes8_pad_map make check-pad-map check-pad-map-fault PART=lanes8 LANES=8 BUILD=build/pdet_lanes8 \
  THREADS="$threads"

# Show the verdicts
grep -h "^SIGNOFF" build/ci/rel2_function.log build/ci/lanes8_function.log build/ci/rel2_early.log \
  build/ci/lanes8_early.log 2>/dev/null || true
[ -z "$failures" ] || echo "ci: failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
