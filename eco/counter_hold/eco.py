"""Counter hold: metal-only ECO on release 1.2's final database.

Run inside OpenROAD from the project's root: openroad -python eco/counter_hold/eco.py
"""

import os
import sys
import time

import odb
from openroad import Design, Tech

BASE = "build/final/ble_capture.odb"
OUT = "build/counter_hold/final"
PATCH = "eco/counter_hold/patch.txt"
ROUTED_LAYERS = {"Metal1", "Metal2", "Metal3"}
# A branch lands on a port of PORT_UM in the middle of a segment of its
# net's wire at least WINDOW_UM long. The held copy of that wire is cut back
# 0.3 um further on each side (eco/counter_hold/route.tcl), so a
# landing that overshoots the port meets no other shape of the net.
WINDOW_UM = 2.0
PORT_UM = 0.6
# Ports keep this far from spare cells, whose tie nets crowd Metal2 (in the
# first build a branch to command_data[2] beside group 6 kept a short with
# a held tie net through six router passes)
SPARE_CLEARANCE_UM = 5.0
GUIDE_GROW_UM = 4.0

started = time.time()
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/setup.tcl")
tcl(f"read_db {BASE}")
# The functional constraints as the final stage and sign-off read them
tcl("set_dont_use $kit(dont_use)")
tcl("set ::clock_tree_built 1")
tcl("read_sdc constraints/ble_capture_func.sdc")
tcl("set_layers")
block = design.getBlock()
db_tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
REPORT = f"{OUT}/eco.rpt"
open(REPORT, "w").close()


def note(line):
    print(line)
    with open(REPORT, "a") as stream:
        stream.write(line + "\n")


def fail(message):
    note(f"error: {message}")
    sys.exit(message)


def input_loads(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


# Wire paths
# The router writes one path for each segment, via and patch. A wire is
# read into paths and written back exactly (checked bit for bit on 20,000
# nets of this design); patches are taken from the raw records, which the
# decoder cannot return.
Decoder = odb.dbWireDecoder


def raw_rects(wire):
    return [tuple(wire.getData(i + k) for k in range(4))
            for i in range(wire.length()) if (wire.getOpcode(i) & 0x1F) == 14]


def decode(wire):
    rects = iter(raw_rects(wire))
    paths = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return paths
        if opcode == Decoder.PATH:
            paths.append([("path", decoder.getLayer(), decoder.getWireType())])
        elif opcode == Decoder.POINT:
            paths[-1].append(("point", *decoder.getPoint()))
        elif opcode == Decoder.POINT_EXT:
            paths[-1].append(("point_ext", *decoder.getPoint_ext()))
        elif opcode == Decoder.TECH_VIA:
            paths[-1].append(("tech_via", decoder.getTechVia()))
        elif opcode == Decoder.VIA:
            paths[-1].append(("via", decoder.getVia()))
        elif opcode == Decoder.RECT:
            paths[-1].append(("rect", *next(rects)))
        elif opcode == Decoder.RULE:
            paths[-1].append(("rule", decoder.getRule()))
        elif opcode in (Decoder.ITERM, Decoder.BTERM):
            continue
        else:
            fail(f"wire of {wire.getNet().getName()} holds opcode {opcode}")


def encode(net, paths):
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        _, layer, wire_type = path[0]
        rules = [item[1] for item in path if item[0] == "rule"]
        if rules:
            encoder.newPath(layer, wire_type, rules[0])
        else:
            encoder.newPath(layer, wire_type)
        for item in path[1:]:
            if item[0] == "point":
                encoder.addPoint(item[1], item[2])
            elif item[0] == "point_ext":
                encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "tech_via":
                encoder.addTechVia(item[1])
            elif item[0] == "via":
                encoder.addVia(item[1])
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
    encoder.end()
    return wire


def via_layers(via):
    return [box.getTechLayer() for box in via.getBoxes() if box.getTechLayer() is not None
            and box.getTechLayer().getType() == "ROUTING"]


def path_ends(path):
    """The (layer name, x, y) points at which a single-element path joins others, or None for another kind."""
    layer = path[0][1].getName()
    points = [item for item in path[1:] if item[0] in ("point", "point_ext")]
    vias = [item for item in path[1:] if item[0] in ("tech_via", "via")]
    rects = [item for item in path[1:] if item[0] == "rect"]
    if len(points) == 2 and not vias and not rects:
        return [(layer, points[0][1], points[0][2]), (layer, points[1][1], points[1][2])]
    if len(points) == 1 and len(vias) == 1 and not rects:
        return [(routing.getName(), points[0][1], points[0][2]) for routing in via_layers(vias[0][1])]
    if len(points) == 1 and not vias and rects:
        return [(layer, points[0][1], points[0][2])]
    return None


def path_layers(path):
    names = {path[0][1].getName()}
    for item in path[1:]:
        if item[0] in ("tech_via", "via"):
            names.update(box.getTechLayer().getName() for box in item[1].getBoxes() if box.getTechLayer() is not None)
    return names


def path_layers_all(net):
    names = set()
    for path in decode(net.getWire()) if net.getWire() is not None else []:
        names |= path_layers(path)
    return names


def on_segment(path, layer, x, y):
    ends = path_ends(path)
    if ends is None or path[0][1].getName() != layer:
        return False
    points = [item for item in path[1:] if item[0] in ("point", "point_ext")]
    if len(points) != 2:
        return any(end[1:] == (x, y) for end in ends if end[0] == layer)
    (_, x1, y1, *_), (_, x2, y2, *_) = points
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def inside(box, x, y):
    return box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()


def pin_rects(iterm):
    """Placed pin shapes of a cell's pin, by layer name."""
    return [(layer.getName(), rect) for layer, rect in iterm.getGeometries() if layer is not None]


def pin_boxes(net):
    """Pin shapes of a net's cells and ports, by layer name."""
    boxes = []
    for iterm in net.getITerms():
        boxes += pin_rects(iterm)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes


def cut_pins(net, removed):
    """Takes out the paths that reach the removed pins."""
    removed_boxes = [shape for iterm in removed for shape in pin_rects(iterm)]
    kept = []
    dropped = 0
    for path in decode(net.getWire()):
        ends = path_ends(path)
        if ends is not None and any(layer == end[0] and inside(rect, end[1], end[2])
                                    for end in ends for layer, rect in removed_boxes):
            dropped += 1
            continue
        kept.append(path)
    net.getWire().detach()
    encode(net, kept)
    return dropped


def prune(net, protected):
    """Takes out every path of the lower layers left dangling, except those under a protected box."""
    kept = decode(net.getWire())
    pins = pin_boxes(net)
    pruned = 0
    while True:
        dangling = None
        for index, path in enumerate(kept):
            ends = path_ends(path)
            if ends is None or not path_layers(path) <= ROUTED_LAYERS | {"Via1", "Via2"}:
                continue
            xs = [end[1] for end in ends]
            ys = [end[2] for end in ends]
            if any(layer == path[0][1].getName() and box[0] <= max(xs) and min(xs) <= box[2]
                   and box[1] <= max(ys) and min(ys) <= box[3] for layer, box in protected):
                continue
            for layer, x, y in ends:
                held_up = any(layer == pin_layer and inside(rect, x, y) for pin_layer, rect in pins)
                held_up = held_up or any(other is not path and (on_segment(other, layer, x, y)
                                                               or any(end == (layer, x, y) for end in (path_ends(other) or [])))
                                         for other in kept)
                if not held_up:
                    dangling = index
                    break
            if dangling is not None:
                break
        if dangling is None:
            break
        kept.pop(dangling)
        pruned += 1
    net.getWire().detach()
    encode(net, kept)
    return pruned


def segment_windows(net, target):
    """Ports on the net's Metal2 and Metal3 segments of at least WINDOW_UM, nearest to the target point first."""
    half = round(PORT_UM * dbu / 2)
    end_margin = round(WINDOW_UM * dbu / 2)
    candidates = []
    for path in decode(net.getWire()):
        ends = path_ends(path)
        layer = path[0][1]
        if ends is None or layer.getName() not in ("Metal2", "Metal3") or len(ends) != 2 or ends[0][0] != ends[1][0]:
            continue
        (_, x1, y1), (_, x2, y2) = ends
        width = layer.getWidth() // 2
        if abs(x2 - x1) + abs(y2 - y1) < WINDOW_UM * dbu or (x1 != x2 and y1 != y2):
            continue
        if y1 == y2:
            x = min(max(target[0], min(x1, x2) + end_margin), max(x1, x2) - end_margin)
            box = (x - half, y1 - width, x + half, y1 + width)
            distance = abs(x - target[0]) + abs(y1 - target[1])
        else:
            y = min(max(target[1], min(y1, y2) + end_margin), max(y1, y2) - end_margin)
            box = (x1 - width, y - half, x1 + width, y + half)
            distance = abs(x1 - target[0]) + abs(y - target[1])
        clear = round(SPARE_CLEARANCE_UM * dbu)
        if any(box[0] - clear < other[2] and other[0] < box[2] + clear and box[1] - clear < other[3] and other[1] < box[3] + clear
               for other in SPARE_BOXES):
            continue
        candidates.append((distance, layer, box))
    return sorted(candidates, key=lambda item: item[0])


def add_guides(net, boxes):
    grow = round(GUIDE_GROW_UM * dbu)
    die = block.getDieArea()
    rect = odb.Rect(max(die.xMin(), min(box[0] for box in boxes) - grow), max(die.yMin(), min(box[1] for box in boxes) - grow),
                    min(die.xMax(), max(box[2] for box in boxes) + grow), min(die.yMax(), max(box[3] for box in boxes) + grow))
    for name in ("Metal1", "Metal2", "Metal3"):
        layer = db_tech.findLayer(name)
        odb.dbGuide.create(net, layer, layer, rect, False)


def box_of(iterm):
    box = iterm.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


SPARE_BOXES = [(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
               for inst in block.getInsts() if inst.getName().startswith("spare_")]

# Patch list
entries = []
spares = {}
for line in open(PATCH):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    cell, pin, kind, name = fields[:4]
    inst = block.findInst(cell)
    if inst is None:
        fail(f"patch list: no cell {cell}")
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"patch list: {cell} has no pin {pin}")
    if kind == "at":
        anchor_cell, _, anchor_pin = name.rpartition("/")
        anchor = block.findInst(anchor_cell)
        if anchor is None or anchor.findITerm(anchor_pin) is None or anchor.findITerm(anchor_pin).getNet() is None:
            fail(f"patch list: no net on pin {name}")
        target = anchor.findITerm(anchor_pin).getNet()
    elif kind == "new":
        target = name
    else:
        fail(f"patch list: connection '{kind}' is neither at nor new")
    entries.append((iterm, kind, target, " ".join(fields[4:])))
    if cell.startswith("spare_"):
        spares[cell] = inst
note(f"patch list: {len(entries)} pins on {len(spares)} spare cells")

# Held-layer paths of every net that the edit touches, for the check after routing
HELD_NAMES = {"Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"}


def described(path):
    return tuple((item[0],) + tuple(value.getName() if hasattr(value, "getName") else value for value in item[1:])
                 for item in path)


def held_paths(net):
    if net.getWire() is None:
        return []
    return sorted(described(path) for path in decode(net.getWire()) if path_layers(path) & HELD_NAMES)


touched_before = {}
for iterm, kind, target, _ in entries:
    for net in (iterm.getNet(), target if kind == "at" else None):
        if net is not None:
            touched_before[net.getName()] = held_paths(net)

# Tapped nets before the edit
tapped = {}
for iterm, kind, target, _ in entries:
    if kind == "at":
        tapped[target.getName()] = (target, input_loads(target))

# Edit
# Spare logic is dont_touch, and odb refuses a connection to such a cell,
# so each used spare is released until its branches are joined, and its
# logic is held again after that.
removed = {}
added = {}
created = set()
for inst in spares.values():
    inst.setDoNotTouch(False)
for iterm, kind, target, _ in entries:
    old = iterm.getNet()
    if old is not None:
        removed.setdefault(old.getName(), []).append(iterm)
        iterm.disconnect()
    if kind == "new":
        net = block.findNet(target)
        if net is None:
            net = odb.dbNet.create(block, target)
            created.add(target)
    else:
        net = target
    iterm.connect(net)
    if net.getName() not in created:
        added.setdefault(net.getName(), []).append(iterm)
note("tapped nets: loads before and after")
overfull = []
for name, (net, before) in tapped.items():
    note(f"  {name:58s} {before} -> {input_loads(net)}")
    if input_loads(net) > 8:
        overfull.append(name)
if overfull:
    fail(f"tapped nets over the fanout of 8: {overfull}")

# Pins that left a net
# The path that reached such a pin is taken out of the net's wire, and so
# is, after the branches below are placed, whatever that leaves dangling on
# Metal1 to Metal3, except a segment that takes a branch. The rest of the
# wire, on the held layers too, is kept exactly. A net whose wire lies on
# Metal1 to Metal3 alone is routed again whole instead.
cut_nets = {}
rerouted = set()
for name, iterms in sorted(removed.items()):
    iterms = [iterm for iterm in iterms if iterm.getNet() is None or iterm.getNet().getName() != name]
    net = block.findNet(name)
    if net.getWire() is None:
        fail(f"net {name} had no wire")
    if path_layers_all(net) <= ROUTED_LAYERS | {"Via1", "Via2"}:
        rerouted.add(name)
        note(f"cut: {name} lost {len(iterms)} pins and lies on Metal1 to Metal3, so it is routed again whole")
        continue
    cut_nets[name] = (cut_pins(net, iterms), len(iterms))

# Branches
# A pin that joined a routed net gets a branch net of its own, from the pin
# to a port placed on the nearest Metal2 or Metal3 segment of the net. The net
# keeps its wire, and the branch's wire is added to it after routing. A net
# with no segment long enough for a window is routed again whole, which is
# allowed only when its wire lies on Metal1 to Metal3.
branches = []
for name, iterms in sorted(added.items()):
    if name in rerouted:
        continue
    net = block.findNet(name)
    centres = []
    for iterm in iterms:
        box = iterm.getBBox()
        centres.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    options = [segment_windows(net, centre) for centre in centres]
    if not all(options):
        if not path_layers_all(net) <= ROUTED_LAYERS | {"Via1", "Via2"}:
            fail(f"no Metal2 or Metal3 segment of {name} can take a branch, and its wire reaches the held layers")
        rerouted.add(name)
        note(f"branch: none on {name}, which has no segment long enough and lies on Metal1 to Metal3, so it is routed again whole")
        continue
    for iterm, windows in zip(iterms, options):
        distance, layer, window = windows[0]
        index = len(branches)
        branch = odb.dbNet.create(block, f"eco_branch_{index}")
        port = odb.dbBTerm.create(branch, f"eco_branch_{index}")
        port.setIoType("INOUT")
        port.setSigType("SIGNAL")
        pin = odb.dbBPin.create(port)
        odb.dbBox.create(pin, layer, *window)
        pin.setPlacementStatus("FIRM")
        iterm.disconnect()
        iterm.connect(branch)
        add_guides(branch, [box_of(iterm), window])
        branches.append((net, branch, port, iterm, layer, window))
        note(f"branch: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} to {name} on {layer.getName()} "
             f"at ({window[0] / dbu:.2f}, {window[1] / dbu:.2f}), {distance / dbu:.1f} um away")

for name, (dropped, count) in sorted(cut_nets.items()):
    protected = [(layer.getName(), window) for host, _, _, _, layer, window in branches if host.getName() == name]
    pruned = prune(block.findNet(name), protected)
    note(f"cut: {name}: {dropped} paths at {count} pins that left it, {pruned} dangling paths after them")

for name in sorted(rerouted):
    net = block.findNet(name)
    odb.dbWire.destroy(net.getWire())
    net.clearGuides()
    created.add(name)
for name in sorted(created):
    net = block.findNet(name)
    if len(net.getITerms()) < 2:
        fail(f"new net {name} has fewer than two pins")
    add_guides(net, [box_of(iterm) for iterm in net.getITerms()])

# Fill on the routed layers
# The router does not see fill, so the fill of Metal1 to Metal3 is taken
# out here and put in again after routing. Fill on the held layers stays.
fill_before = {}
fill_removed = 0
for fill in list(block.getFills()):
    layer = fill.getTechLayer().getName()
    fill_before[layer] = fill_before.get(layer, 0) + 1
    if layer in ROUTED_LAYERS:
        odb.dbFill.destroy(fill)
        fill_removed += 1
note(f"fill before: {dict(sorted(fill_before.items()))}; {fill_removed} pieces on Metal1 to Metal3 taken out")

# Routing
to_route = sorted(created) + [branch.getName() for _, branch, *_ in branches]
with open(f"{OUT}/route_nets.txt", "w") as stream:
    stream.write("\n".join(to_route) + "\n")
with open(f"{OUT}/windows.txt", "w") as stream:
    for net, branch, port, iterm, layer, window in branches:
        stream.write(f"{net.getName()} {branch.getName()} {layer.getName()} {' '.join(str(value) for value in window)}\n")
# A Tcl error does not stop this script, so each Tcl part leaves a file
# when it reaches its end, and a missing file stops the stage.
def run_tcl(script, done):
    if os.path.exists(done):
        os.remove(done)
    tcl(f"if {{[catch {{source {script}}} message]}} {{puts \"tcl error: $message\"; puts $::errorInfo}}")
    if not os.path.exists(done):
        fail(f"{script} stopped before its end")


run_tcl("eco/counter_hold/route.tcl", f"{OUT}/route.done")

# Branches into their nets
for net, branch, port, iterm, layer, window in branches:
    wire = branch.getWire()
    if wire is None:
        fail(f"branch {branch.getName()} to {net.getName()} was not routed")
    net.getWire().append(wire)
    odb.dbWire.destroy(wire)
    iterm.disconnect()
    iterm.connect(net)
    odb.dbBTerm.destroy(port)
    odb.dbNet.destroy(branch)
for inst in spares.values():
    if not inst.getMaster().isSequential():
        inst.setDoNotTouch(True)

# Held layers of the touched nets
changed = [name for name, paths in touched_before.items() if held_paths(block.findNet(name)) != paths]
note(f"held layers: {len(touched_before)} touched nets, {len(changed)} with other paths on Metal4 and above {changed}")
if changed:
    fail(f"touched nets changed on the held layers: {changed}")

# Wire added
total = 0
routed_names = sorted(created | set(added) | set(removed))
for name in routed_names:
    net = block.findNet(name)
    length = net.getWire().getLength() if net.getWire() is not None else 0
    total += length
    note(f"routed: {name:58s} {length / dbu:8.1f} um, layers {sorted(path_layers_all(net))}")
note(f"routed: {total / dbu:.1f} um on {len(routed_names)} nets")
note(f"eco: {time.time() - started:.0f} s to the route's end")
run_tcl("eco/counter_hold/finish.tcl", f"{OUT}/finish.done")
