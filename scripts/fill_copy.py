# Fill copy for a metal-only change
import os
import sys
import time

import pya

FILL_DATATYPE = 22

# Keep-out around new wires, as scripts/fill_frontend.py spaces its fill from drawn metal
REDRAWN_SPACE_UM = {8: 1.0, 10: 0.5, 30: 0.5, 50: 0.5}
LAYER_NAMES = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
               126: "TopMetal1", 134: "TopMetal2"}
FILL_ORDER = [1, 5, 8, 10, 30, 50, 67]


def given(name):
    value = globals().get(name)
    if not isinstance(value, str) or not value:
        print(f"fill_copy: FAIL, no -rd {name}=...")
        sys.exit(1)
    return value


def layer_name(number):
    return LAYER_NAMES.get(number, f"layer {number}")


start = time.time()
base_path = given("base")
source_path = given("input")
target_path = given("output")

# Read release 1.2's filled GDS and the new stream, each with one top cell of the same name
layouts = {}
for role, path in (("base", base_path), ("input", source_path)):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"fill_copy: FAIL, {role} {path} is missing or empty")
        sys.exit(1)
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"fill_copy: FAIL, cannot read {role} {path}: {error}")
        sys.exit(1)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"fill_copy: FAIL, {role} {path} has {len(tops)} top cells")
        sys.exit(1)
    layouts[role] = layout
    print(f"fill_copy: read {role} {path}, top cell {tops[0].name}")
base = layouts["base"]
layout = layouts["input"]
base_top = base.top_cell()
top = layout.top_cell()
if base_top.name != top.name:
    print(f"fill_copy: FAIL, top cell {top.name} of the input does not match {base_top.name} of the base")
    sys.exit(1)
if abs(base.dbu - layout.dbu) > 1e-9:
    print(f"fill_copy: FAIL, database unit {layout.dbu} of the input does not match {base.dbu} of the base")
    sys.exit(1)
dbu = layout.dbu

# Refuse an input that carries plain fill already, since a second copy would double it
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == FILL_DATATYPE and not top.shapes(index).is_empty():
        print(f"fill_copy: FAIL, the input's top cell already holds {top.shapes(index).size()} fill shapes on {info}")
        sys.exit(1)

# List the base's plain fill layers
fill_layers = []
for index in base.layer_indexes():
    info = base.get_info(index)
    if info.datatype == FILL_DATATYPE and not base_top.shapes(index).is_empty():
        fill_layers.append(info.layer)
fill_layers.sort(key=lambda number: (FILL_ORDER.index(number) if number in FILL_ORDER else 99, number))
missing = [number for number in FILL_ORDER if number not in fill_layers]
if missing:
    print(f"fill_copy: FAIL, the base holds no plain fill on {', '.join(layer_name(n) for n in missing)}")
    sys.exit(1)
print(f"fill_copy: base fill on {', '.join(f'{number}/{FILL_DATATYPE}' for number in fill_layers)}")


def drawn_indexes(source, number):
    return [index for index in source.layer_indexes()
            if source.get_info(index).layer == number and source.get_info(index).datatype != FILL_DATATYPE]


# Find the drawn metal that the base lacks, in deep mode, where identical cells are compared once
store = pya.DeepShapeStore()
added = {}
for number in REDRAWN_SPACE_UM:
    drawn = {}
    for role, source, cell in (("new", layout, top), ("old", base, base_top)):
        drawn[role] = pya.Region()
        for index in drawn_indexes(source, number):
            drawn[role] += pya.Region(cell.begin_shapes_rec(index), store)
    added[number] = drawn["new"] - drawn["old"]
    added[number].flatten()
    added[number].merge()
print(f"fill_copy: compared the drawn metal after {time.time() - start:.0f} s")


# Pick the fill shapes of a shape container that come closer to the new metal than the keep-out
def near(shapes, zone):
    boxes = pya.Region(shapes)
    boxes.merged_semantics = False
    return {polygon for polygon in boxes.overlapping(zone).each()}


fill_cells = [cell for cell in layout.each_cell() if cell.name.endswith("_DEF_FILL")]
left_out = {}
for number, space in REDRAWN_SPACE_UM.items():
    zone = added[number].sized(round(space / dbu), 1)
    zone.merge()
    print(f"fill_copy: {layer_name(number)} has {added[number].count()} new drawn polygons, "
          f"{added[number].area() * dbu * dbu:.1f} um2")

    # Leave the base's fill out near them
    index = base.find_layer(number, FILL_DATATYPE)
    left_out[number] = near(base_top.shapes(index), zone) if not zone.is_empty() else set()

    # Take the database's fill near them out of the fill cells, in each cell's own coordinates
    for cell in fill_cells:
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None or cell.shapes(index).is_empty():
            continue
        local = pya.Region()
        for instance in cell.each_parent_inst():
            if instance.parent_cell_index() != top.cell_index():
                print(f"fill_copy: FAIL, fill cell {cell.name} is placed below the top cell")
                sys.exit(1)
            for transform in instance.child_inst().cell_inst.each_cplx_trans():
                local += zone.transformed(transform.inverted())
        removed = near(cell.shapes(index), local) if not local.is_empty() else set()
        total = cell.shapes(index).size()
        for shape in list(cell.shapes(index).each()):
            if shape.polygon in removed:
                cell.shapes(index).erase(shape)
        print(f"fill_copy: {layer_name(number)} {cell.name} kept {cell.shapes(index).size()} of {total}, "
              f"left out {total - cell.shapes(index).size()}")

# Copy the base's plain fill into the top cell, layer by layer in the order fill_frontend.py writes it
for number in fill_layers:
    source = base_top.shapes(base.find_layer(number, FILL_DATATYPE))
    target = top.shapes(layout.layer(number, FILL_DATATYPE))
    skipped = left_out.get(number, set())
    copied = 0
    for shape in source.each():
        if skipped and shape.polygon in skipped:
            continue
        target.insert(shape)
        copied += 1
    print(f"fill_copy: {layer_name(number)} {number}/{FILL_DATATYPE} copied {copied}, "
          f"left out {source.size() - copied}")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(target_path, save)
print(f"fill_copy: wrote {target_path} after {time.time() - start:.0f} s")
