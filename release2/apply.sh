#!/usr/bin/env bash
# Sources of release 2.0 of part 0x5044: release 1.3's sources, then the repairs of release 2.0
set -euo pipefail
cd "$(dirname "$0")/.."

out="$1"
bash eco/eco3/apply.sh "$out" > /dev/null

for patch in release2/rtl.patch release2/test.patch; do
  [ -f "$patch" ] || { echo "apply: FAIL, $patch is missing"; exit 1; }
  patch -d "$out" -p1 --no-backup-if-mismatch --quiet < "$patch" || { echo "apply: FAIL, $patch does not apply"; exit 1; }
done

echo "apply: release 2.0 sources in $out"
