#!/usr/bin/env bash
# Apply the change of eco3 on top of eco2's patched sources
set -euo pipefail
cd "$(dirname "$0")/../.."

# Build eco2's copy first, since eco3's patches are written against it
out="$1"
bash eco/eco2/apply.sh "$out"

for patch in eco/eco3/rtl.patch eco/eco3/test.patch; do
  [ -f "$patch" ] || { echo "apply: FAIL, $patch is missing"; exit 1; }
  patch -d "$out" -p1 --no-backup-if-mismatch --quiet < "$patch" || { echo "apply: FAIL, $patch does not apply"; exit 1; }
done

echo "apply: eco3 patched sources in $out"
