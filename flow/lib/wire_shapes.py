# The shapes of a routed wire, as dbWire.getShape builds them with their widths and extensions: each point
# after the first of a path ends a segment, and each via and patch is a shape of its own.
import odb

Decoder = odb.dbWireDecoder
BREAKS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)
POINTS = (Decoder.POINT, Decoder.POINT_EXT)
VIAS = (Decoder.VIA, Decoder.TECH_VIA)


def wire_shapes(wire):
    decoder = Decoder()
    decoder.begin(wire)
    shape = odb.dbShape()
    started = False
    shapes = []
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in BREAKS:
            started = False
            continue
        if opcode in POINTS and not started:
            started = True
            continue
        if opcode not in POINTS and opcode not in VIAS and opcode != Decoder.RECT:
            continue
        wire.getShape(decoder.getJunctionId(), shape)
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            shapes.append(("via", via, x, y))
        else:
            shapes.append(("box", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        started = True
    return shapes


# the same shapes by layer and via name, for a comparison across two databases
def shape_names(wire):
    return sorted((kind, item.getName(), *rest) for kind, item, *rest in wire_shapes(wire))
