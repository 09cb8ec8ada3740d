# ============================================================================
# layout_picture.py : small layout picture for the README
# ============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=500)
parser.add_argument("--height", type=int, default=680)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Macros and cells come from their LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(arguments.def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(arguments.output, arguments.width, arguments.height)
