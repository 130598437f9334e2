import os
import re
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

# Spare groups, from the placement in the DEF, as white boxes over the wiring. Each box is the group's
# extent grown by 1.5 um, so that a group of 14 small cells shows at this scale.
with open(os.environ["PICTURE_DEF"]) as def_file:
    text = def_file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
groups = {}
for name, x, y in re.findall(r"^\s*- (spare_\S+?_\d+)_\w+ \S+ .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M):
    groups.setdefault(name, []).append((int(x) / units, int(y) / units))
if not groups:
    raise SystemExit("layout_picture: no spare cells in " + os.environ["PICTURE_DEF"])
layout = view.active_cellview().layout()
top = view.active_cellview().cell


def marker_layer(number, name, colour):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % number
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    return layout.layer(pya.LayerInfo(number, 0, name))


marker = marker_layer(1000, "spare groups", 0xFFFFFF)
for points in groups.values():
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    box = pya.DBox(min(xs) - 1.5, min(ys) - 1.5, max(xs) + 1.5, max(ys) + 1.5)
    top.shapes(marker).insert(box)
print("layout_picture: %d spare groups marked" % len(groups))

# the macro clock gates, as red boxes 4 um across at their origins
gates = re.findall(r"^\s*- (\S*u_gate_(?:macro|repl)\S*) ICG\S+ .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M)
if len(gates) != 20:
    raise SystemExit("layout_picture: %d macro clock gates in %s, not 20" % (len(gates), os.environ["PICTURE_DEF"]))
gate_marker = marker_layer(1001, "macro clock gates", 0xFF2020)
for name, x, y in gates:
    origin = pya.DPoint(int(x) / units, int(y) / units)
    top.shapes(gate_marker).insert(pya.DBox(origin.x - 2.0, origin.y - 2.0, origin.x + 2.0, origin.y + 2.0))
print("layout_picture: %d macro clock gates marked" % len(gates))

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 900, 1125)
