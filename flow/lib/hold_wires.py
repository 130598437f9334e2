# Every routed signal net that the change leaves alone becomes special for the router, with its shapes
# copied into special wires, so that detailed routing routes the changed nets alone and keeps every other
# wire where it is. The net keeps its own wire, and the route stage removes the copies afterwards.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_shapes  # noqa: E402

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["HOLD_IN"])
block = db.getChip().getBlock()
with open(os.environ["CHANGED_NETS"]) as handle:
    changed = set(handle.read().split())

# every shape of the net's wire, copied into one special wire
def copy_shapes(net, wire):
    swire = odb.dbSWire.create(net, "ROUTED")
    shapes = wire_shapes(wire)
    for kind, item, *place in shapes:
        if kind == "via":
            odb.dbSBox.create(swire, item, place[0], place[1], "NONE")
        else:
            odb.dbSBox.create(swire, item, *place, "NONE")
    return len(shapes)


# The guides of release 1.1's global route would steer the changed nets along their old paths, and the
# router reads a held net's guides as an error, so every net loses its guides and global routing makes the
# changed nets' afresh.
# The router also stops with a crash while it writes access points over those of release 1.1's route, so
# the pins' preferred access points are cleared and found afresh.
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()

held = []
shapes = 0
for net in block.getNets():
    net.clearGuides()
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes += copy_shapes(net, wire)
    net.setSpecial()
    held.append(net.getName())

with open(os.environ["HELD_NETS"], "w") as handle:
    handle.write("\n".join(held) + "\n")
odb.write_db(db, os.environ["HOLD_OUT"])
print(f"hold: {len(held)} nets held as special wires, {shapes} shapes")
