# Layer-by-layer comparison of two GDS files of the same block, run as
#   klayout -zz -rd old=A.gds -rd new=B.gds -r scripts/compare_masks.py
# Each mask layer is flattened in both, and the area of their XOR is printed; a layer absent from one
# file compares against nothing.
import sys

import klayout.db as db

NAMES = {18: "V0", 19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
         50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9"}

layouts = []
for key in ("old", "new"):
    path = globals().get(key)
    if not path:
        print(f"masks: FAIL, no -rd {key}=FILE")
        sys.exit(1)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"masks: FAIL, {path} does not read: {error}")
        sys.exit(1)
    if layout.top_cell() is None:
        print(f"masks: FAIL, {path} has no single top cell")
        sys.exit(1)
    layouts.append(layout)

keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
changed = []
for layer, datatype in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(layout.top_cell().begin_shapes_rec(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu ** 2
    name = NAMES.get(layer, f"{layer}") + ("" if datatype == 0 else f"/{datatype}")
    status = "differs" if not difference.is_empty() else "equal"
    print(f"masks: {name:<8} {status:<8} {difference.count():>8} polygons {area:12.3f} um2")
    if status == "differs":
        changed.append(name)
print(f"masks: {len(changed)} of {len(keys)} layers differ: {' '.join(changed) if changed else 'none'}")
