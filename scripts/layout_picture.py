"""Render a DEF of the block to a small PNG with KLayout, for the README."""
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--height", type=int, default=236)
args = parser.parse_args()

# LEF VIEWS FROM THE PLATFORM
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform, "lef", name + ".lef")
       for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64")]
)
config.macro_resolution_mode = 1

# RENDER
view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(args.png_file, args.width, args.height)
