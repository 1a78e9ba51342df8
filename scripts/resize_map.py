# Picture of the cells that eco2 resized over its final layout
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import add_marks, open_view, save

def_file, report_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

# Read the resized cells by step
steps = {}
with open(report_file) as stream:
    next(stream)
    for line in stream:
        step, name = line.split("\t")[:2]
        if step in ("leaf", "dummy", "logic"):
            steps.setdefault(step, set()).add(name)
if not steps:
    print(f"resize_map: FAIL, no resized cell in {report_file}")
    sys.exit(1)

# Find their places in the DEF, in microns
places = {}
units = 1000.0
component = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
wanted = set().union(*steps.values())
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = component.match(line)
        if match and match.group(1) in wanted:
            places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
missing = wanted - set(places)
if missing:
    print(f"resize_map: FAIL, {len(missing)} resized cells not in {def_file}, {sorted(missing)[0]} first")
    sys.exit(1)
for step in ("leaf", "dummy", "logic"):
    print(f"resize_map: {len(steps.get(step, ()))} {step} cells")

# Mark each resized cell with a square, the clock leaves and dummy loads larger
print(f"resize_map: reading {def_file}")
view = open_view(def_file)
for number, (step, size, color) in enumerate((("logic", 4, 0x0060d0), ("dummy", 8, 0xe08000), ("leaf", 8, 0xd00000))):
    boxes = [db.DBox(x - size, y - size, x + size, y + size) for x, y in (places[name] for name in steps.get(step, ()))]
    add_marks(view, 1000 + number, step, boxes, color)
save(view, png_file)
print(f"resize_map: wrote {png_file}")
