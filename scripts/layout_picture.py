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
marker = layout.layer(pya.LayerInfo(1000, 0, "spare groups"))
for points in groups.values():
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    box = pya.DBox(min(xs) - 1.5, min(ys) - 1.5, max(xs) + 1.5, max(ys) + 1.5)
    top.shapes(marker).insert(box)


def show_marker(source, colour):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)


show_marker("1000/0@1", 0xFFFFFF)
print("layout_picture: %d spare groups marked" % len(groups))

# With a change's list, the spares that it uses are marked red, each as a 4 um box around the cell.
if os.environ.get("PICTURE_ECO_LIST"):
    with open(os.environ["PICTURE_ECO_LIST"]) as list_file:
        used = re.findall(r"^spare_gate (\S+)", list_file.read(), re.M)
    cells = dict((name, (int(x) / units, int(y) / units)) for name, x, y in
                 re.findall(r"^\s*- (spare_\S+) \S+ .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M))
    missing = [name for name in used if name not in cells]
    if not used or missing:
        raise SystemExit("layout_picture: used spares not in the DEF: %s" % (missing or "none listed"))
    used_layer = layout.layer(pya.LayerInfo(1001, 0, "used spares"))
    for name in used:
        x, y = cells[name]
        top.shapes(used_layer).insert(pya.DBox(x - 2.0, y - 2.0, x + 2.0, y + 2.0))
    show_marker("1001/0@1", 0xFF2020)
    print("layout_picture: %d used spares marked" % len(used))

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 900, 1125)
