# Routed shapes of each net join all of its pins
#
#   openroad -python flow/check_net_pieces.py DATABASE --all
#   openroad -python flow/check_net_pieces.py DATABASE NET [NET ...]
#
# Shapes on one layer join where they touch, a via joins its layers, and a
# pin joins the shapes that touch its own. A net passes when its pins and
# shapes form one piece. --all takes every routed signal net with two pins
# or more.

import sys

import odb
from openroad import Design, Tech


def decode(block, net):
    tech = block.getDataBase().getTech()
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            previous = points[decoder.getJunctionValue()][0]
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                extension = None
            else:
                x, y, extension = decoder.getPoint_ext()
            half = layer.getWidth() // 2
            if extension is None:
                extension = half
            if previous is not None:
                (x0, y0) = previous
                shapes.append((layer.getName(), min(x0, x) - extension, min(y0, y) - extension,
                               max(x0, x) + extension, max(y0, y) + extension, None))
            else:
                shapes.append((layer.getName(), x - extension, y - extension, x + extension, y + extension, None))
            previous = (x, y)
            points[decoder.getJunctionId()] = (previous, layer)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            (x, y) = previous
            cut = ("via", len(shapes))
            for box in via.getBoxes():
                box_layer = box.getTechLayer()
                if box_layer is None or box_layer.getType() == "CUT":
                    continue
                shapes.append((box_layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(), cut))
            top = via.getTopLayer()
            bottom = via.getBottomLayer()
            layer = bottom if layer is not None and layer.getName() == top.getName() else top
            points[decoder.getJunctionId()] = (previous, layer)
        elif opcode == odb.dbWireDecoder.RECT:
            # The Python binding does not return a patch's offsets. A patch
            # lies on its point, which the path or the via already covers.
            continue
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            continue
    return shapes


def pin_shapes(iterm):
    shapes = []
    for layer, rect in iterm.getGeometries():
        if layer is None:
            continue
        shapes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return shapes


def pieces(block, net):
    shapes = decode(block, net)
    items = []
    for index, (layer, x1, y1, x2, y2, group) in enumerate(shapes):
        items.append((layer, x1, y1, x2, y2, ("shape", index) if group is None else group))
    pins = []
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        pins.append(name)
        for layer, x1, y1, x2, y2 in pin_shapes(iterm):
            items.append((layer, x1, y1, x2, y2, ("pin", name)))
    for bterm in net.getBTerms():
        pins.append(bterm.getName())
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                items.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), ("pin", bterm.getName())))

    parent = {}

    def find(key):
        parent.setdefault(key, key)
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def join(a, b):
        parent[find(a)] = find(b)

    for item in items:
        find(item[5])
    by_layer = {}
    for item in items:
        by_layer.setdefault(item[0], []).append(item)
    for layer_items in by_layer.values():
        for i, a in enumerate(layer_items):
            for b in layer_items[i + 1:]:
                if a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]:
                    join(a[5], b[5])
    roots = {find(("pin", name)) for name in pins}
    return len(pins), len(shapes), len(roots)


def main():
    arguments = sys.argv[1:]
    if not arguments:
        print("FAIL no database given")
        return 1
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments[0])
    block = design.getBlock()
    names = arguments[1:]
    if names == ["--all"]:
        nets = [net for net in block.getNets()
                if net.getSigType() == "SIGNAL" and net.getWire() is not None
                and len(net.getITerms()) + len(net.getBTerms()) > 1]
    else:
        nets = []
        for name in names:
            net = block.findNet(name)
            if net is None:
                print(f"FAIL net {name} not in the database")
                return 1
            nets.append(net)
    if not nets:
        print("FAIL no net to check")
        return 1
    failed = 0
    for net in nets:
        pin_count, shape_count, piece_count = pieces(block, net)
        verdict = "PASS" if piece_count == 1 and shape_count > 0 else "FAIL"
        if verdict == "FAIL" or len(nets) <= 20:
            print(f"{verdict} {net.getName()}: {pin_count} pins and {shape_count} routed shapes in {piece_count} piece(s)")
        if verdict == "FAIL":
            failed += 1
    print(f"{'FAIL' if failed else 'PASS'} {len(nets) - failed} of {len(nets)} nets in one piece")
    return 1 if failed else 0


sys.exit(main())
