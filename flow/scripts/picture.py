import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

# VIEWS
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + name + ".lef" for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# PICTURE
view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(sys.argv[2], 1200, 760)
