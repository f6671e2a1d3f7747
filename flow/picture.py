# ----------------------------------------------------------------------------
# picture.py : layout picture of a placed or routed mra
# ----------------------------------------------------------------------------

import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEF views where the platform keeps them
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", "fakeregfile_128x64.lef")]
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "1600")), int(os.environ.get("PICTURE_HEIGHT", "700")))
