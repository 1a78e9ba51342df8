# Layer-by-layer comparison of two GDS files
import argparse
import multiprocessing
import os
import sys
import time

import klayout.db as db

# Layers that a metal-only change may redraw, any datatype
CHANGEABLE = {8, 10, 30, 50, 19, 29, 49}
LAYER_NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 9: "Passiv", 10: "Metal2", 14: "pSD", 16: "DigiBnd",
    19: "Via1", 25: "SRAM", 28: "SalBlock", 29: "Via2", 30: "Metal3", 31: "NWell", 39: "EdgeSeal", 40: "Substrate",
    41: "dfpad", 44: "ThickGateOx", 49: "Via3", 50: "Metal4", 63: "TEXT", 66: "Via4", 67: "Metal5", 99: "Recog",
    111: "EXTBlock", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2", 189: "prBoundary",
}
THREADS = 4
SITE_UM = 0.48
FILL_SHIFT_UM = 1.0
KIND_UNITS = {"labels": "label positions", "strings": "cells with other label strings"}
inputs = None
store = None


def fail(message):
    print(f"mask_diff: FAIL, {message}")
    sys.exit(2)


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    if tops[0].bbox().empty():
        fail(f"{path} holds no shapes")
    return layout, tops[0]


def name(layer, datatype):
    return f"{LAYER_NAMES.get(layer, 'layer')} {layer}/{datatype}"


# Compare one layer, flat in effect but in deep mode, where identical cells are compared once. A boolean sees no
# text, so labels are compared twice: their positions as 2 x 2 dbu boxes, and their strings cell by cell.
def compare_layer(key):
    global store
    if store is None:
        store = db.DeepShapeStore()
    base, base_top, new, new_top, layers = inputs
    scale = db.ICplxTrans(new.dbu / base.dbu)
    regions = {}
    labels = {}
    strings = {}
    for role, layout, top, transform in (("base", base, base_top, db.ICplxTrans()), ("new", new, new_top, scale)):
        index = layers[key].get(role)
        regions[role] = db.Region()
        labels[role] = db.Region()
        strings[role] = {}
        if index is None:
            continue
        regions[role] = db.Region(top.begin_shapes_rec(index), store, transform)
        labels[role] = db.Texts(top.begin_shapes_rec(index), store, transform).polygons(1)
        for cell_index in [top.cell_index()] + list(top.called_cells()):
            cell = layout.cell(cell_index)
            shapes = cell.shapes(index).each(db.Shapes.STexts)
            texts = sorted(f"{shape.text_string} {shape.text_trans}" for shape in shapes)
            if texts:
                strings[role][cell.name] = texts

    found = []
    for kind, sides in (("shapes", regions), ("labels", labels)):
        difference = sides["base"] ^ sides["new"]
        if difference.is_empty():
            continue
        difference.flatten()
        difference.merge()
        if not difference.is_empty():
            area = difference.area() * base.dbu * base.dbu if kind == "shapes" else 0.0
            found.append((key, kind, area, difference.count()))
    changed = [cell for cell in set(strings["base"]) | set(strings["new"])
               if strings["base"].get(cell) != strings["new"].get(cell)]
    if changed:
        found.append((key, "strings", 0.0, len(changed)))
    return found


def compare(base_path, new_path, report_path):
    start = time.time()
    base, base_top = load(base_path)
    new, new_top = load(new_path)
    print(f"mask_diff: read {base_path} and {new_path} in {time.time() - start:.0f} s")
    if base_top.name != new_top.name:
        fail(f"top cell {new_top.name} of {new_path} does not match {base_top.name} of {base_path}")

    # List every layer that holds shapes in either file
    layers = {}
    for role, layout, top in (("base", base, base_top), ("new", new, new_top)):
        for index in layout.layer_indexes():
            if not top.bbox(index).empty():
                info = layout.get_info(index)
                layers.setdefault((info.layer, info.datatype), {})[role] = index
    print(f"mask_diff: {len(layers)} layers to compare")

    # Compare the layers on several processes
    global inputs
    inputs = (base, base_top, new, new_top, layers)
    with multiprocessing.get_context("fork").Pool(THREADS) as pool:
        differences = sorted(entry for found in pool.imap_unordered(compare_layer, sorted(layers)) for entry in found)
    for key, kind, area, count in differences:
        verdict = "changeable" if key[0] in CHANGEABLE else "HELD"
        amount = f"{area:.3f} um2 in {count} polygons" if kind == "shapes" else f"{count} {KIND_UNITS[kind]}"
        print(f"mask_diff: {name(*key)} {kind} differ, {amount}, {verdict}")
    elapsed = time.time() - start

    # Judge and write the list
    held = [f"{name(*key)} {kind}" for key, kind, _, _ in differences if key[0] not in CHANGEABLE]
    changed = {key for key, _, _, _ in differences}
    if held:
        result = f"FAIL, held layers differ: {', '.join(held)}"
    else:
        result = f"PASS, {len(changed)} layers differ, none of them held"
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as report:
        report.write(f"base {base_path}\nnew {new_path}\nlayers compared {len(layers)}\n\n")
        report.write(f"{'layer':<12} {'name':<12} {'kind':<7} {'area_um2':>14} {'count':>9}  verdict\n")
        for key, kind, area, count in differences:
            verdict = "changeable" if key[0] in CHANGEABLE else "held"
            amount = f"{area:.3f}" if kind == "shapes" else "-"
            report.write(f"{f'{key[0]}/{key[1]}':<12} {LAYER_NAMES.get(key[0], '-'):<12} {kind:<7} {amount:>14} {count:>9}"
                         f"  {verdict}\n")
        report.write(f"\nresult {result}\n")
    print(f"mask_diff: compared {len(layers)} layers in {elapsed:.0f} s, list in {report_path}")
    print(f"mask_diff: {result}")
    return 1 if held else 0


# Write a copy of a GDS with its lowest widest filler cell moved by a site, or its lowest plain Activ fill box moved
def plant(kind, source_path, target_path):
    layout, top = load(source_path)
    dbu = layout.dbu
    if kind == "filler":
        fillers = [instance for instance in top.each_inst()
                   if layout.cell(instance.cell_index).name.startswith("sg13g2_fill_") and instance.size() == 1]
        if not fillers:
            fail(f"no filler cell in {source_path}")
        instance = min(fillers, key=lambda item: (-item.bbox().width(), item.bbox().bottom, item.bbox().left))
        print(f"mask_diff: moving {instance.cell.name} at {instance.dbbox().p1} by {SITE_UM} um")
        instance.transform(db.Trans(round(SITE_UM / dbu), 0))
    else:
        index = layout.find_layer(1, 22)
        if index is None or top.shapes(index).is_empty():
            fail(f"no plain Activ fill in the top cell of {source_path}")
        shape = min(top.shapes(index).each(), key=lambda item: (item.bbox().bottom, item.bbox().left))
        print(f"mask_diff: moving the Activ fill box {shape.dbbox()} by {FILL_SHIFT_UM} um")
        shape.transform(db.Trans(round(FILL_SHIFT_UM / dbu), 0))
    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(target_path, save)
    print(f"mask_diff: wrote {target_path}")
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("first", help="base GDS, or the GDS to copy with --plant")
parser.add_argument("second", help="new GDS, or the faulty copy with --plant")
parser.add_argument("--report", help="list of differing layers")
parser.add_argument("--plant", choices=["filler", "fill"], help="write a faulty copy instead of comparing")
arguments = parser.parse_args()
if arguments.plant:
    sys.exit(plant(arguments.plant, arguments.first, arguments.second))
if not arguments.report:
    fail("no --report given")
try:
    status = compare(arguments.first, arguments.second, arguments.report)
except Exception as error:
    fail(f"comparison stopped: {error!r}")
sys.exit(status)
