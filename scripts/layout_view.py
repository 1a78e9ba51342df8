# Layout view of a final DEF for the run pictures
import os

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
SRAMS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")


def open_view(def_file):
    """Read the DEF with its abstracts on a white background."""
    lefs = [os.path.join(PLATFORM, "lef", name)
            for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(KIT, "sg13g2_sram", "lef", master + ".lef") for master in SRAMS]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()
    return view


def add_marks(view, layer_number, name, shapes, color, dither=0):
    """Draw shapes on a layer of their own in one color."""
    layout = view.cellview(0).layout()
    index = layout.layer(db.LayerInfo(layer_number, 0, name))
    for shape in shapes:
        view.cellview(0).cell.shapes(index).insert(shape)
    properties = lay.LayerProperties()
    properties.source_layer_index = index
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


def save(view, png_file):
    view.zoom_fit()
    view.save_image(png_file, 600, 600)
