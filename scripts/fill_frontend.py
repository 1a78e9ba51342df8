# Chip fill
import sys
import time

import pya

source = input  # noqa: F821, set by klayout -rd
target = output  # noqa: F821, set by klayout -rd

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
METAL1 = 8
METAL1_FILL = (8, 22)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
UPPER_METALS = [("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
FILL_DATATYPE = 22
METAL_AND_VIA = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
GRID_UM = 0.005
TILE_UM = 200.0
THREADS = 4

# Keep front-end fill 1.0 um off every cell outline and the seal ring, and Metal1 fill 0.4 um off them and off every
# Metal1 shape. Each unit below adds half its own gap (0.5 um or more) around its shapes, so front-end fill ends up at
# least 1.5 um from a cell (AFil.i, the largest front-end fill spacing) and Metal1 fill at least 1.0 um from Metal1.
FRONT_END_SPACE_UM = 1.0
METAL1_SPACE_UM = 0.4

# Keep Metal2 to Metal5 fill 0.25 um off every shape of its layer. With the units' own 0.25 um margin it lands
# 0.5 um from wires, pins and other fill. A wider gap leaves too little room between the core's wires for 25% of
# Metal3 in every 800 um window. TRANS would keep 1.0 um (MFil.d).
METAL_SPACE_UM = 0.25
TRANS_SPACE_UM = 1.0

# Fill the periphery of an upper metal layer only while the core fill leaves the layer under 40% of the chip. The
# pads already bring Metal3 to Metal5 near 40%, and a full periphery would take them over the 60% maximum (Mn.k).
GLOBAL_GOAL = 0.40

# Fill units in um: step in x and y, then shapes inside the step box. GatPoly crosses Activ with 0.3 um end caps, as
# in the kit's own pattern, and every shape is 5 um or less on a side.
FRONT_END_UNITS = [
    ((5.8, 5.8), [(ACTIV_FILL, (0.8, 0.5, 5.0, 5.3)), (GATPOLY_FILL, (0.5, 1.0, 5.3, 4.8))]),
    ((3.4, 3.4), [(ACTIV_FILL, (0.8, 0.5, 2.6, 2.9)), (GATPOLY_FILL, (0.5, 1.0, 2.9, 2.4))]),
]
METAL1_UNITS = [
    ((6.0, 6.0), [(METAL1_FILL, (0.6, 0.6, 5.4, 5.4))]),
    ((3.6, 3.6), [(METAL1_FILL, (0.6, 0.6, 3.0, 3.0))]),
]

# Upper metal units run from 5.0 um squares (the MFil.a2 maximum) down to 1.1 um squares, with bars for the channels
# between wires
UPPER_METAL_UNITS = [
    ((5.5, 5.5), (0.25, 0.25, 5.25, 5.25)),
    ((5.5, 2.0), (0.25, 0.25, 5.25, 1.75)),
    ((2.0, 5.5), (0.25, 0.25, 1.75, 5.25)),
    ((3.0, 3.0), (0.25, 0.25, 2.75, 2.75)),
    ((1.6, 1.6), (0.25, 0.25, 1.35, 1.35)),
]

start = time.time()
layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"fill_frontend: FAIL, {source} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
dbu = layout.dbu
print(f"fill_frontend: read {source}, top cell {top.name}")


def um(value):
    return round(value / dbu)


# Find the seal ring, the cells that hold only metal and vias (routing vias, metal fill), and the cells that draw
# upper metal of their own (macros, pads, bond pads)
seal_layer = layout.find_layer(*EDGE_SEAL)
metal_only = {}
upper_metal = {}
seal_cells = set()
for cell in layout.each_cell():
    layers = {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.bbox(index).empty()}
    metal_only[cell.cell_index()] = layers <= METAL_AND_VIA
    upper_metal[cell.cell_index()] = any(number in layers for _, number in UPPER_METALS)
    if seal_layer is not None and not cell.bbox(seal_layer).empty():
        seal_cells.add(cell.cell_index())

# Fill only inside the seal ring
if seal_layer is None:
    print("fill_frontend: FAIL, no seal ring (EdgeSeal 39/0) in the layout")
    sys.exit(1)
seal = pya.Region(top.begin_shapes_rec(seal_layer))
seal.merge()
frame = seal.holes()
if frame.is_empty():
    print("fill_frontend: FAIL, the seal ring encloses no area")
    sys.exit(1)

# Collect the outline of every placed cell but the seal ring and the metal-only cells
outlines = pya.Region()
blocks = pya.Region()
core = pya.Box()
skipped = 0
for instance in top.each_inst():
    index = instance.cell_index
    if metal_only[index] or index in seal_cells:
        skipped += 1
        continue
    outlines.insert(instance.bbox())
    if upper_metal[index]:
        blocks.insert(instance.bbox())
    else:
        core += instance.bbox()
outlines.merge()
blocks.merge()
print(f"fill_frontend: {outlines.count()} outline polygons from {top.child_instances() - skipped} cells, "
      f"{skipped} metal-only and seal ring instances left out")
print(f"fill_frontend: {blocks.count()} outline polygons of macros and pads closed to upper metal fill, "
      f"core {core.to_dtype(dbu)} from the standard cells")

# Shape the areas to fill, clear of any fill already there, so that a second run keeps its distance from the first.
# Metal1 of the top cell, the vias and the metal fill is collected from the free area alone.
front_end = pya.Region()
for layer in (ACTIV_FILL, GATPOLY_FILL):
    index = layout.find_layer(*layer)
    if index is not None:
        front_end.insert(top.begin_shapes_rec(index))
front_end_area = frame.sized(-um(FRONT_END_SPACE_UM)) - (outlines + front_end).sized(um(FRONT_END_SPACE_UM))
metal1 = pya.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).layer == METAL1:
        metal1.insert(pya.RecursiveShapeIterator(layout, top, index, frame - outlines, True))
metal1_area = frame.sized(-um(METAL1_SPACE_UM)) - (outlines + metal1).sized(um(METAL1_SPACE_UM))
print(f"fill_frontend: {front_end_area.area() * dbu * dbu:.0f} um2 open to front-end fill, "
      f"{metal1_area.area() * dbu * dbu:.0f} um2 to Metal1 fill")

# Work on the 5 nm manufacturing grid, so that every fill shape lands on it
work = pya.Layout()
work.dbu = GRID_UM
to_grid = pya.ICplxTrans(dbu / GRID_UM)
from_grid = pya.ICplxTrans(GRID_UM / dbu)


def grid(value):
    return round(value / GRID_UM)


# Fill tile by tile, the large unit first and the small one in what is left
def fill(name, area, units):
    placed = work.create_cell(f"{name}_placed")
    cells = []
    for number, (step, shapes) in enumerate(units):
        cell = work.create_cell(f"{name}_{number}")
        for layer, (left, bottom, right, upper) in shapes:
            cell.shapes(work.layer(*layer)).insert(pya.Box(grid(left), grid(bottom), grid(right), grid(upper)))
        cells.append((cell, step))
    area = area.transformed(to_grid)
    box = area.bbox()
    size = grid(TILE_UM)
    for bottom in range(box.bottom, box.top, size):
        for left in range(box.left, box.right, size):
            remaining = area & pya.Region(pya.Box(left, bottom, left + size, bottom + size))
            for cell, (width, height) in cells:
                parts, untouched = pya.Region(), pya.Region()
                unit = pya.Box(0, 0, grid(width), grid(height))
                placed.fill_region(remaining, cell.cell_index(), unit, None, parts, pya.Vector(), untouched)
                remaining = parts + untouched

    # Count the units, then turn them into plain shapes
    counts = {cell.cell_index(): 0 for cell, _ in cells}
    for instance in placed.each_inst():
        counts[instance.cell_index] += instance.size()
    made = [f"{counts[cell.cell_index()]} of {width:g} x {height:g} um" for cell, (width, height) in cells]
    placed.flatten(True)
    print(f"fill_frontend: {name} units placed, {', '.join(made)}")
    return placed


front_end = fill("front_end", front_end_area, FRONT_END_UNITS)
print(f"fill_frontend: front-end fill done after {time.time() - start:.0f} s")
metal1_fill = fill("metal1", metal1_area, METAL1_UNITS)
print(f"fill_frontend: Metal1 fill done after {time.time() - start:.0f} s")

# Keep the upper metal fill off TRANS too
trans_index = layout.find_layer(*TRANS)
if trans_index is not None:
    blocks += pya.Region(top.begin_shapes_rec(trans_index)).sized(um(TRANS_SPACE_UM))
chip_area = top.bbox().area()


class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


upper_fills = []
for name, number in UPPER_METALS:
    fill_layer = (number, FILL_DATATYPE)
    units = [(step, [(fill_layer, box)]) for step, box in UPPER_METAL_UNITS]

    # Shape the room on several threads, clear of every shape of the layer in any cell, and measure the layer
    room = pya.Region()
    drawn = Sum()
    tiles = pya.TilingProcessor()
    tiles.threads = THREADS
    tiles.tile_size(TILE_UM, TILE_UM)
    tiles.tile_border(2 * METAL_SPACE_UM, 2 * METAL_SPACE_UM)
    tiles.input("frame", frame)
    tiles.input("blocks", blocks)
    tiles.input("none", pya.Region())
    words = ["none"]
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            tiles.input(f"shapes{index}", layout, top.cell_index(), index)
            words.append(f"shapes{index}")
    tiles.output("room", room)
    tiles.output("drawn", drawn)
    tiles.queue(f"var shapes = {' + '.join(words)}; "
                f"_output(room, frame - blocks - shapes.sized({um(METAL_SPACE_UM)})); "
                f"_output(drawn, to_f((shapes & _tile).area))")
    tiles.execute(f"{name} room")
    room.merge()
    print(f"fill_frontend: {name} at {drawn.total / chip_area * 100:.1f}% of the chip, "
          f"{room.area() * dbu * dbu:.0f} um2 open to fill")

    # Fill the core, then the periphery if the layer is still short of the goal
    placed = fill(f"{name}_core", room & core, units)
    upper_fills.append((placed, (fill_layer,)))
    area = drawn.total + pya.Region(placed.shapes(work.layer(*fill_layer))).transformed(from_grid).area()
    if area < GLOBAL_GOAL * chip_area:
        print(f"fill_frontend: {name} at {area / chip_area * 100:.1f}% with the core filled, filling the periphery")
        periphery = fill(f"{name}_periphery", room - pya.Region(core), units)
        placed.shapes(work.layer(*fill_layer)).insert(periphery.shapes(work.layer(*fill_layer)))
    print(f"fill_frontend: {name} fill done after {time.time() - start:.0f} s")

# Copy the fill into the top cell as plain shapes
for placed, layers in [(front_end, (ACTIV_FILL, GATPOLY_FILL)), (metal1_fill, (METAL1_FILL,))] + upper_fills:
    for layer in layers:
        shapes = pya.Region(placed.shapes(work.layer(*layer))).transformed(from_grid)
        top.shapes(layout.layer(*layer)).insert(shapes)
        print(f"fill_frontend: {layer[0]}/{layer[1]} {shapes.count()} shapes, {shapes.area() * dbu * dbu:.0f} um2")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(target, save)
print(f"fill_frontend: wrote {target} after {time.time() - start:.0f} s")
