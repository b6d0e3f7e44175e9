# Layout picture of a DEF for runs/: klayout -b -r scripts/layout_picture.py -rd def_file=X.def -rd png=X.png -rd width_px=500 -rd extra_lef=A.lef,B.lef
import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [f"{platform}/asap7_tech_1x_201209.lef"] + sorted(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_220121a.lef")) + \
    [f"{platform}/fakeram7_64x256.lef", f"{platform}/fakeregfile_128x64.lef"] + [path for path in extra_lef.split(",") if path]

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
box = view.cellview(0).layout().top_cell().dbbox()
width = int(width_px)
height = max(int(width * box.height() / box.width()), 40)
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
view.save_image(png, width, height)
