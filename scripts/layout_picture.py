import os
import pya

source = os.environ["PICTURE_DEF"]
image = os.environ["PICTURE_PNG"]
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
                    if name.endswith(".lef") and ("tech" in name or "_R_" in name or "_L_" in name or "_SL_" in name or name.startswith("fakeram_256x"))]
lefdef.lef_files.sort(key=lambda path: "tech" not in path)

view = pya.LayoutView()
view.load_layout(source, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(image, 600, 750)
