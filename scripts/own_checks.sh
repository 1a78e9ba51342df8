#!/usr/bin/env bash
# Project checks on the final layout
set -uo pipefail
cd "$(dirname "$0")/.."

# Log the checks of an ECO layout beside it, where its make targets keep their scratch files
build=${BUILD:-build/pdet}
logs=build/own
[ "${BASE_BUILD:-$build}" = "$build" ] && [ "${PART:-pdet}" = pdet ] || logs=$build/checks/own
mkdir -p "$logs"
echo "own_checks: layout in $build, logs in $logs"
passed=0
failed=0
failures=""

# Run each make target in turn and count it
for target in "$@"; do
  echo "own_checks: $target"
  start=$SECONDS
  if make --no-print-directory "$target" > "$logs/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "own_checks: $target passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $target"
    echo "own_checks: $target FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 20 "$logs/$target.log"
  fi
done

[ -z "$failures" ] || echo "own_checks: failed:$failures"
echo "own_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
