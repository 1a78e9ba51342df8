# Layer density against the kit's limits
import json
import math
import os
import pathlib
import sys

import klayout.db as db

# Layers as the kit's density deck joins them: drawn, filler and mask shapes, less slits. The last three keys give
# the window rules (minimum, maximum, window size), where the kit has them.
LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], [], "AFil_g", "AFil_g1", "AFil_g2", "AFil_g3", "AFil_g_w"),
    ("GatPoly", [(5, 0), (5, 22)], [], "GFil_g", None, None, None, None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], "M1_j", "M1_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], "TM1_c", "TM1_d", None, None, None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], "TM2_c", "TM2_d", None, None, None),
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
chip_box = chip.bbox()
print(f"fill_density: chip area {chip_area:.0f} um2")


# Place the windows as the deck does: stepped by half their size from the lower left corner, plus a last row and
# column that end on the upper and right edges when the steps fall short of them
def starts(low, high, size, step):
    count = max(1 + math.floor((high - low - size) / step), 1)
    places = [low + number * step for number in range(count)]
    if high - low > size + (count - 1) * step:
        places.append(low + max(high - low - size, 0))
    return places


windows = {}
for *_, size_key in LAYERS:
    if size_key is None or size_key in windows:
        continue
    size = round(limits[size_key] / dbu)
    step = size // 2
    boxes = []
    for bottom in starts(chip_box.bottom, chip_box.top, size, step):
        for left in starts(chip_box.left, chip_box.right, size, step):
            box = db.Box(left, bottom, left + size, bottom + size)
            boxes.append((box, chip.area(box)))
    windows[size_key] = boxes
    print(f"fill_density: {len(boxes)} windows of {limits[size_key]:g} um for {size_key}")


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# Merge each layer tile by tile on several threads, and add up each tile's area in the chip and in every window
tiles = db.TilingProcessor()
tiles.threads = THREADS
tiles.tile_size(TILE_UM, TILE_UM)
tiles.input("chip", chip)
for size_key, boxes in windows.items():
    for number, (box, _) in enumerate(boxes):
        tiles.var(f"{size_key}_{number}", box)
sums = {}
for name, sources, slits, *_, size_key in LAYERS:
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
    sums[name] = (Sum(), [Sum() for _ in windows.get(size_key, [])])
    script = [f"var shapes = ((({shapes}){cut}) & chip & _tile)", f"_output({name}, to_f(shapes.area))"]
    tiles.output(name, sums[name][0])
    for number, window in enumerate(sums[name][1]):
        tiles.output(f"{name}_{number}", window)
        script.append(f"_output({name}_{number}, to_f(shapes.area({size_key}_{number})))")
    tiles.queue("; ".join(script))
tiles.execute("fill_density")


def percent(value):
    return f"{value * 100:5.1f}%" if value is not None else "     -"


# Compare each layer with the kit's global range and each window with its window range
failed = []
print(f"fill_density: {'layer':<10} {'area (um2)':>12} {'density':>8} {'min':>6} {'max':>6}   "
      f"{'windows':>7} {'lowest':>7} {'highest':>7} {'min':>6} {'max':>6}")
for name, _, _, low_key, high_key, window_low_key, window_high_key, size_key in LAYERS:
    total, window_sums = sums[name]
    area = total.total * dbu * dbu
    density = area / chip_area
    low = limits[low_key]
    high = limits[high_key] if high_key else None
    verdicts = []
    if density < low:
        verdicts.append("global under the minimum")
    elif high is not None and density > high:
        verdicts.append("global over the maximum")
    window_text = ""
    if size_key:
        window_low = limits[window_low_key]
        window_high = limits[window_high_key]
        ratios = [(covered.total / area_in_chip, box) for covered, (box, area_in_chip)
                  in zip(window_sums, windows[size_key]) if area_in_chip > 0]
        lowest, highest = min(ratios)[0], max(ratios)[0]
        under = [(ratio, box) for ratio, box in ratios if ratio < window_low]
        over = [(ratio, box) for ratio, box in ratios if ratio > window_high]
        if under:
            verdicts.append(f"{len(under)} windows under the minimum")
        if over:
            verdicts.append(f"{len(over)} windows over the maximum")
        for ratio, box in under + over:
            print(f"fill_density: {name} window {box.to_dtype(dbu)} at {ratio * 100:.2f}%")
        window_text = (f"{len(ratios):7d} {lowest * 100:6.2f}% {highest * 100:6.2f}% {percent(window_low)} "
                       f"{percent(window_high)}")
    else:
        window_text = f"{'-':>7} {'':>7} {'':>7} {'':>6} {'':>6}"
    if verdicts:
        failed.append(name)
    print(f"fill_density: {name:<10} {area:12.0f} {density * 100:7.2f}% {percent(low)} {percent(high)}   "
          f"{window_text} {', '.join(verdicts)}")

if failed:
    print(f"fill_density: FAIL, {len(failed)} of {len(LAYERS)} layers outside the kit's density ranges: "
          f"{' '.join(failed)}")
    sys.exit(1)
print(f"fill_density: PASS, {len(LAYERS)} layers inside the kit's global and window density ranges")
