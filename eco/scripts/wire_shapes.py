# Shapes of a routed wire, as DEF draws them

import odb


def wire_shapes(wire):
    """Yield ("rect", layer, (x1, y1, x2, y2)) and ("via", via, x, y) for a dbWire.

    Segments get the extension that DEF gives a routed wire, half the width
    unless the point carries its own. The decoder's getRect has no Python
    binding, so a patch's four offsets are read from the wire's data behind
    its opcode.
    """
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    rule = None
    width = 0
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            rule = None
            width = layer.getWidth()
            previous = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule().getNonDefaultRule()
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT_EXT:
                x, y, extension = decoder.getPoint_ext()
            else:
                x, y = decoder.getPoint()
                extension = width // 2
            if previous is not None and (x, y) != previous[:2]:
                x0, y0, extension0 = previous
                half = width // 2
                if y0 == y:
                    low, high = (extension0, extension) if x0 < x else (extension, extension0)
                    yield "rect", layer, (min(x0, x) - low, y - half, max(x0, x) + high, y - half + width)
                else:
                    low, high = (extension0, extension) if y0 < y else (extension, extension0)
                    yield "rect", layer, (x - half, min(y0, y) - low, x - half + width, max(y0, y) + high)
            previous = (x, y, extension)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            x, y = previous[:2]
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            yield "via", via, x, y
            layer = decoder.getLayer()
            layer_rule = rule.getLayerRule(layer) if rule is not None else None
            width = layer_rule.getWidth() if layer_rule is not None else layer.getWidth()
            previous = (x, y, width // 2)
        elif opcode == odb.dbWireDecoder.RECT:
            x, y = previous[:2]
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            yield "rect", layer, (x + dx1, y + dy1, x + dx2, y + dy2)
