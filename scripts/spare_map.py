# Picture of the spare clusters over the final layout of eco1
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_view import add_marks, open_view, save

def_file, report_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

# Read the cluster sites from the spares report
sites = []
for line in open(report_file):
    fields = line.split()
    if fields and fields[0].startswith("c") and fields[0][1:].isdigit():
        sites.append((float(fields[1]), float(fields[2])))
if not sites:
    print(f"spare_map: FAIL, no cluster in {report_file}")
    sys.exit(1)
print(f"spare_map: {len(sites)} clusters from {report_file}")

# Mark each cluster with a 30 um square and its 120 um reach as a diamond
print(f"spare_map: reading {def_file}")
view = open_view(def_file)
add_marks(view, 1000, "spare clusters", [db.DBox(x - 15, y - 15, x + 15, y + 15) for x, y in sites], 0xd00000)
add_marks(view, 1001, "reach", [db.DPolygon([db.DPoint(x - 120, y), db.DPoint(x, y + 120), db.DPoint(x + 120, y),
                                             db.DPoint(x, y - 120)]) for x, y in sites], 0x0060d0, dither=1)
save(view, png_file)
print(f"spare_map: wrote {png_file}")
