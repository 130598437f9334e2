import os
import pya

# the routing layers and the outline, from the GDS so that the kit's layer colours apply
view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.load_layer_props(os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp"))
shown = {"M4 drawing", "M5 drawing", "M6 drawing", "M7 drawing", "BOUNDARY drawing"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = " ".join(props.name.split()[3:]) in shown
    view.set_layer_properties(layer, props)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 900, 1125)
