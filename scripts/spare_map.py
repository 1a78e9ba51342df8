# Picture of the spare clusters over the final layout of eco1
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, report_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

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

# Read the DEF with its abstracts, as the layout picture does
lefs = [os.path.join(platform, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
for master in ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"):
    lefs.append(os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
print(f"spare_map: reading {def_file}")
view.load_layout(def_file, options, True)
view.max_hier()

# Mark each cluster with a 30 um square and its 120 um reach as a diamond
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = layout.layer(db.LayerInfo(1000, 0, "spare clusters"))
reach = layout.layer(db.LayerInfo(1001, 0, "reach"))
for x, y in sites:
    top.shapes(marks).insert(db.DBox(x - 15, y - 15, x + 15, y + 15))
    top.shapes(reach).insert(db.DPolygon([db.DPoint(x - 120, y), db.DPoint(x, y + 120), db.DPoint(x + 120, y),
                                          db.DPoint(x, y - 120)]))
for index, color in ((marks, 0xd00000), (reach, 0x0060d0)):
    properties = lay.LayerProperties()
    properties.source_layer_index = index
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if index == marks else 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png_file, 600, 600)
print(f"spare_map: wrote {png_file}")
