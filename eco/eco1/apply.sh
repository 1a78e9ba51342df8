#!/usr/bin/env bash
# Apply the change of eco1 to a copy of the frozen sources: RTL, bench and netlist simulations
set -euo pipefail
cd "$(dirname "$0")/../.."

out="$1"
rm -rf "$out"
mkdir -p "$out"
cp -r --parents design.json rtl tb tests/sims "$out/"
for patch in eco/eco1/rtl.patch eco/eco1/test.patch; do
  patch -d "$out" -p1 --no-backup-if-mismatch --quiet < "$patch" || { echo "apply: FAIL, $patch does not apply"; exit 1; }
done

# The sign-off reads the patched design from the project's root, so give every source its path from there
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open(f"{out}/design.json"))
design["files"] = [f"{out}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{out}/{path}" for path in design["bench"]["files"]]
design["bench"]["inc"] = [f"{out}/{path}" for path in design["bench"]["inc"]]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
PY
echo "apply: eco1 patched sources in $out"
