"""Draw a DEF with its LEF views to a PNG: $PYTHON_EXE flow/draw_layout.py DEF PNG LEF..."""

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = True
config.produce_pins = False
config.produce_routing = True
config.produce_special_routing = True
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Outlines of cells, the macros' blockages and the supply straps
for layer in view.each_layer():
    name = layer.source
    if name.startswith("M3") and "OBS" in name:
        layer.frame_color = 0x40A040
        layer.fill_color = 0x40A040
        layer.dither_pattern = 2
    elif "OUTLINE" in name:
        layer.frame_color = 0x3060C0
        layer.fill_color = 0x3060C0
        layer.dither_pattern = 1
    elif name.startswith("M5") or name.startswith("M6"):
        layer.frame_color = 0xC04040
        layer.fill_color = 0xC04040
        layer.dither_pattern = 0
    else:
        layer.visible = False

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 900)
