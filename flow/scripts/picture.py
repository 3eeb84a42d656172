import klayout.db as db
import klayout.lay as lay
import glob, os, sys
flow = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [flow + "/lef/asap7_tech_1x_201209.lef"] + sorted(glob.glob(flow + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [flow + "/lef/" + m + ".lef" for m in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32")]
opt = db.LoadLayoutOptions()
opt.lefdef_config.lef_files = lefs
opt.lefdef_config.read_lef_with_def = False
view = lay.LayoutView()
view.load_layout(sys.argv[1], opt, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(sys.argv[2], 1200, 760)
