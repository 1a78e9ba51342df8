# Picture of the metal change of eco3 over its final layout
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import add_marks, open_view, save

def_file, nets_file, spares_file, png_file = sys.argv[1:5]
WIDTH_UM = 3.0
SPARE_UM = 8.0

nets = {line.strip() for line in open(nets_file) if line.strip()}
spares = {}
with open(spares_file) as stream:
    next(stream)
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        spares[fields[2]] = (float(fields[3]), float(fields[4]))
if not nets or not spares:
    print(f"change_map: FAIL, no routed net in {nets_file} or no spare in {spares_file}")
    sys.exit(1)

# Collect the segments of the routed nets from the DEF, in microns
units = 1000.0
segments = {}
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
current = None
in_nets = False
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        words = line.split()
        if words[:1] == ["-"]:
            current = words[1].replace("\\", "") if words[1].replace("\\", "") in nets else None
            continue
        if current is None or not ("ROUTED" in words or "NEW" in words):
            continue
        last = None
        for match in point.finditer(line):
            x = last[0] if match.group(1) == "*" else int(match.group(1)) / units
            y = last[1] if match.group(2) == "*" else int(match.group(2)) / units
            if last is not None:
                segments.setdefault(current, []).append((last, (x, y)))
            last = (x, y)
missing = nets - set(segments)
print(f"change_map: {sum(len(items) for items in segments.values())} segments of {len(segments)} nets")
if missing:
    print(f"change_map: {len(missing)} routed nets have no segment in {def_file}: {', '.join(sorted(missing))}")

print(f"change_map: reading {def_file}")
view = open_view(def_file)
half = WIDTH_UM / 2
wires = []
for items in segments.values():
    for (x1, y1), (x2, y2) in items:
        wires.append(db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
add_marks(view, 1000, "new wires", wires, 0xd00000)
add_marks(view, 1001, "spares", [db.DBox(x - SPARE_UM, y - SPARE_UM, x + SPARE_UM, y + SPARE_UM)
                                 for x, y in spares.values()], 0x0060d0)
save(view, png_file)
print(f"change_map: wrote {png_file}")
