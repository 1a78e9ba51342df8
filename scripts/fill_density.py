# Global layer density against the kit's limits
import json
import os
import pathlib
import sys

import klayout.db as db

# Layers as the kit's density deck joins them: drawn, filler and mask shapes, less slits
LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], [], "AFil_g", "AFil_g1"),
    ("GatPoly", [(5, 0), (5, 22)], [], "GFil_g", None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], "M1_j", "M1_k"),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], "Mn_j", "Mn_k"),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], "Mn_j", "Mn_k"),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], "Mn_j", "Mn_k"),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], "Mn_j", "Mn_k"),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], "TM1_c", "TM1_d"),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], "TM2_c", "TM2_d"),
]
PR_BOUNDARY = (189, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
THREADS = 4
TILE_UM = 400.0

if len(sys.argv) != 2:
    print("usage: fill_density.py GDS")
    sys.exit(2)
path = sys.argv[1]

# Take the limits from the kit's rule values, its technology file over the deck's defaults
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout"
limits = {}
for rules in (kit / "tech/drc/rule_decks/sg13g2_tech_default.json", kit / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    limits.update(json.loads(rules.read_text())["drc_rules"])
missing = {key for _, _, _, *keys in LAYERS for key in keys if key} - limits.keys()
if missing:
    print(f"fill_density: FAIL, no kit value for {' '.join(sorted(missing))}")
    sys.exit(1)

layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"fill_density: FAIL, {path} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
dbu = layout.dbu
print(f"fill_density: read {path}, top cell {top.name}")

# Measure over the boundary that the deck takes: prBoundary, else the seal ring's boundary, else the extent
chip = db.Region()
for boundary in (PR_BOUNDARY, EDGE_SEAL_BOUNDARY):
    index = layout.find_layer(*boundary)
    if index is not None:
        chip = db.Region(top.begin_shapes_rec(index))
        if not chip.is_empty():
            print(f"fill_density: chip area from layer {boundary[0]}/{boundary[1]}")
            break
if chip.is_empty():
    chip = db.Region(top.bbox())
    print("fill_density: chip area from the layout extent")
chip.merge()
chip_area = chip.area() * dbu * dbu
print(f"fill_density: chip area {chip_area:.0f} um2")


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# Merge each layer tile by tile on several threads, and add up the tiles' areas
tiles = db.TilingProcessor()
tiles.threads = THREADS
tiles.tile_size(TILE_UM, TILE_UM)
tiles.input("chip", chip)
sums = {}
for name, sources, slits, *_ in LAYERS:
    words = []
    for layer, datatype in sources + slits:
        index = layout.find_layer(layer, datatype)
        source = f"l{layer}_{datatype}"
        if index is None:
            tiles.input(source, db.Region())
        else:
            tiles.input(source, layout, top.cell_index(), index)
        words.append(source)
    shapes = " + ".join(words[:len(sources)])
    cut = "".join(f" - {word}" for word in words[len(sources):])
    sums[name] = Sum()
    tiles.output(name, sums[name])
    tiles.queue(f"_output({name}, to_f(((({shapes}){cut}) & chip & _tile).area))")
tiles.execute("fill_density")

# Compare each layer with the kit's range
failed = []
print(f"fill_density: {'layer':<10} {'area (um2)':>12} {'density':>8} {'min':>6} {'max':>6}")
for name, _, _, low_key, high_key in LAYERS:
    density = sums[name].total * dbu * dbu / chip_area
    low = limits[low_key]
    high = limits[high_key] if high_key else None
    verdict = ""
    if density < low:
        verdict = "under the minimum"
    elif high is not None and density > high:
        verdict = "over the maximum"
    if verdict:
        failed.append(name)
    high_text = f"{high * 100:5.1f}%" if high is not None else "     -"
    print(f"fill_density: {name:<10} {sums[name].total * dbu * dbu:12.0f} {density * 100:7.2f}% {low * 100:5.1f}% "
          f"{high_text} {verdict}")

if failed:
    print(f"fill_density: FAIL, {len(failed)} of {len(LAYERS)} layers outside the kit's global density range: {' '.join(failed)}")
    sys.exit(1)
print(f"fill_density: PASS, {len(LAYERS)} layers inside the kit's global density range")
