#!/usr/bin/env bash
# Apply the change of eco2 on top of eco1's patched sources
set -euo pipefail
cd "$(dirname "$0")/../.."

# Build eco1's copy first, since eco2's patches are written against it
out="$1"
bash eco/eco1/apply.sh "$out"

for patch in eco/eco2/rtl.patch eco/eco2/test.patch; do
  patch -d "$out" -p1 --no-backup-if-mismatch --quiet < "$patch" || { echo "apply: FAIL, $patch does not apply"; exit 1; }
done
echo "apply: eco2 patched sources in $out"
