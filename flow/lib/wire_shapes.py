# The shapes of a routed wire, as dbWire.getShape builds them with their widths and extensions: each point
# after the first of a path ends a segment, and each via is a shape of its own. getShape gives nothing for a
# patch, so a patch is read from the raw stream: its opcode and three operands hold the box's corners
# relative to the point before it, on the layer of its path.
import odb

Decoder = odb.dbWireDecoder
BREAKS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)
POINTS = (Decoder.POINT, Decoder.POINT_EXT)
VIAS = (Decoder.VIA, Decoder.TECH_VIA)


def patch(wire, index, point):
    deltas = [wire.getData(index + offset) for offset in range(4)]
    return (point[0] + deltas[0], point[1] + deltas[1], point[0] + deltas[2], point[1] + deltas[3])


def wire_shapes(wire):
    decoder = Decoder()
    decoder.begin(wire)
    shape = odb.dbShape()
    started = False
    shapes = []
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in BREAKS:
            started = False
            layer = decoder.getLayer()
            continue
        if opcode == Decoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == Decoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        if opcode == Decoder.RECT:
            if layer is None:
                raise RuntimeError(f"a patch after a via in {wire.getNet().getName()}")
            shapes.append(("box", layer, *patch(wire, decoder.getJunctionId(), point)))
            continue
        if opcode in VIAS:
            layer = None
        if opcode in POINTS and not started:
            started = True
            continue
        if opcode not in POINTS and opcode not in VIAS:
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
