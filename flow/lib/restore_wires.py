# The router drops the wire of every net that it read as special, so each held net gets its wire back from
# the database before the hold, decoded and encoded again opcode by opcode. Objects are found by name in
# the routed database, and the paths keep their order, so junctions point where they did. The encoder may
# store a point differently, so each restored wire is compared with the old one shape by shape.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import shape_names  # noqa: E402

source_db = odb.dbDatabase.create()
odb.read_db(source_db, os.environ["SOURCE_DB"])
target_db = odb.dbDatabase.create()
odb.read_db(target_db, os.environ["ROUTED_DB"])
source = source_db.getChip().getBlock()
target = target_db.getChip().getBlock()
tech = target_db.getTech()
with open(os.environ["HELD_NETS"]) as handle:
    held = handle.read().split()

Decoder = odb.dbWireDecoder


def layer(item):
    return tech.findLayer(item.getName())


# A path's rule is read from the raw stream: a rule opcode (3) right after the path's opening opcode (path
# 0, short 1, junction 2, virtual wire 13), whose operand is the layer rule's id, in the block's table when
# the opcode's top bit is set. The routed database was read from the one before the hold, so the id finds
# the same rule there. The decoder's own rule lookup gave rules of other layers on this database.
def path_rules(wire):
    rules = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F not in (0, 1, 2, 13):
            continue
        rule = None
        if index + 1 < wire.length() and wire.getOpcode(index + 1) & 0x1F == 3:
            owner = target if wire.getOpcode(index + 1) & 0x80 else tech
            rule = odb.dbTechLayerRule.getTechLayerRule(owner, wire.getData(index + 1))
        rules.append(rule)
    return rules


def copy_wire(source_wire, net):
    rules = iter(path_rules(source_wire))
    decoder = Decoder()
    decoder.begin(source_wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            rule = next(rules)
        if opcode == Decoder.PATH:
            if rule:
                encoder.newPath(layer(decoder.getLayer()), decoder.getWireType(), rule)
            else:
                encoder.newPath(layer(decoder.getLayer()), decoder.getWireType())
        elif opcode == Decoder.JUNCTION:
            if rule:
                encoder.newPath(decoder.getJunctionValue(), decoder.getWireType(), rule)
            else:
                encoder.newPath(decoder.getJunctionValue(), decoder.getWireType())
        elif opcode == Decoder.SHORT:
            encoder.newPathShort(decoder.getJunctionValue(), layer(decoder.getLayer()), decoder.getWireType())
        elif opcode == Decoder.VWIRE:
            encoder.newPathVirtualWire(decoder.getJunctionValue(), layer(decoder.getLayer()), decoder.getWireType())
        elif opcode == Decoder.POINT:
            point = decoder.getPoint()
            encoder.addPoint(point[0], point[1])
        elif opcode == Decoder.POINT_EXT:
            point = decoder.getPoint_ext()
            encoder.addPoint(point[0], point[1], point[2])
        elif opcode == Decoder.TECH_VIA:
            encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            encoder.addVia(target.findVia(decoder.getVia().getName()))
        elif opcode == Decoder.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*[source_wire.getData(index + offset) for offset in range(4)])
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif opcode == Decoder.RULE:
            continue
        else:
            print(f"restore: FAIL, opcode {opcode} in {net.getName()}")
            sys.exit(1)
    encoder.end()


faults = 0
for name in held:
    net = target.findNet(name)
    original = source.findNet(name).getWire()
    for swire in list(net.getSWires()):
        odb.dbSWire.destroy(swire)
    net.clearSpecial()
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    copy_wire(original, net)
    wire = net.getWire()
    if shape_names(wire) != shape_names(original):
        if faults < 10:
            print(f"restore: {name} differs from its wire before the hold")
        faults += 1
if faults:
    print(f"restore: FAIL, {faults} nets differ")
    sys.exit(1)
odb.write_db(target_db, os.environ["RESTORED_DB"])
print(f"restore: {len(held)} held nets have their wires back, each equal to its wire before the hold, shape by shape")
