#!/usr/bin/env bash
# Sources of the eight-lane part pdet_lanes8: release 2.0's sources of part 0x5044, then this part's patches, which
# set LANES to 8 and the part's identification
set -euo pipefail
cd "$(dirname "$0")/../.."

out="$1"
bash release2/apply.sh "$out" > /dev/null

for patch in part/lanes8/rtl.patch part/lanes8/test.patch; do
  [ -f "$patch" ] || { echo "apply: FAIL, $patch is missing"; exit 1; }
  patch -d "$out" -p1 --no-backup-if-mismatch --quiet < "$patch" || { echo "apply: FAIL, $patch does not apply"; exit 1; }
done

echo "apply: pdet_lanes8 sources in $out"
