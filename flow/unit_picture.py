"""Picture of a placed or routed ble_capture: macros, the cells of each unit in its colour, spare cells and the clock trunk.

Run inside OpenROAD: openroad -python flow/unit_picture.py DATABASE IMAGE [--patch PATCH_LIST]
"""

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
from png_image import Image  # noqa: E402

WIDTH = 1600
BACKGROUND = (255, 255, 255)
CORE = (238, 238, 238)
MACRO = (120, 120, 120)
TRUNK = (0, 0, 0)
OTHER = (190, 190, 190)
SPARE = (230, 0, 200)
USED_SPARE = (0, 200, 220)
# West units in blues, the filter bank and DFT in greens, demod in orange,
# the matcher and learner in reds and purples, the record builder in brown
UNITS = {
    "u_smp": (70, 110, 200), "u_fifo": (70, 110, 200), "u_ring": (40, 70, 160), "u_regs": (100, 150, 230),
    "u_init": (100, 150, 230), "u_rst": (40, 70, 160),
    "u_pfb": (60, 170, 90), "u_dft": (150, 210, 110),
    "u_demod": (245, 150, 40),
    "u_match": (215, 50, 60), "u_learn": (150, 70, 170),
    "u_recb": (150, 100, 60),
}


def colour_of(name):
    unit = name.split(".")[0]
    if unit in UNITS:
        return UNITS[unit]
    for prefix, colour in UNITS.items():
        if unit.startswith(prefix + "_"):
            return colour
    return None


def main():
    if len(sys.argv) not in (3, 5) or (len(sys.argv) == 5 and sys.argv[3] != "--patch"):
        sys.exit("usage: unit_picture.py DATABASE IMAGE [--patch PATCH_LIST]")
    used = set()
    if len(sys.argv) == 5:
        for line in open(sys.argv[4]):
            fields = line.split()
            if fields and not fields[0].startswith("#") and fields[0].startswith("spare_"):
                used.add(fields[0])
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = max(1, round(die.dy() * scale))
    image = Image(WIDTH, height, BACKGROUND)

    def box(rect, colour, grow=0):
        x0 = int((rect.xMin() - die.xMin()) * scale) - grow
        x1 = int((rect.xMax() - die.xMin()) * scale) + grow
        y0 = height - 1 - int((rect.yMax() - die.yMin()) * scale) - grow
        y1 = height - 1 - int((rect.yMin() - die.yMin()) * scale) + grow
        image.fill(x0, y0, x1, y1, colour)

    box(block.getCoreArea(), CORE)
    counts = {}
    spares = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box(inst.getBBox(), MACRO)
            continue
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")) or not inst.isPlaced():
            continue
        if inst.getName().startswith("spare_"):
            spares.append(inst)
            continue
        colour = colour_of(inst.getName())
        counts[colour is not None] = counts.get(colour is not None, 0) + 1
        box(inst.getBBox(), colour or OTHER)

    # Clock trunk: the nets of the hand-built core_clk tree (root chain,
    # H-tree, taps and spines), by their routed wires or, before routing, by
    # the cells that drive them. The tree builder's levels below are left out.
    def trunk_net(net):
        drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
        return net.getNonDefaultRule() is not None and any(name.startswith("core_clk_") for name in drivers)

    trunk = [net for net in block.getNets() if trunk_net(net)]
    drawn = 0
    for net in trunk:
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    rect = shape.shape
                    layer = rect.getTechLayer()
                    if layer is not None and layer.getName() in ("Metal4", "Metal5") and not rect.isVia():
                        box(rect, TRUNK, grow=1)
                        drawn += 1
        else:
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    box(iterm.getInst().getBBox(), TRUNK, grow=1)
                    drawn += 1
    # Spares last and a pixel larger, so that no unit hides them; used
    # spares of an ECO two pixels larger, in cyan
    for inst in spares:
        if inst.getName() not in used:
            box(inst.getBBox(), SPARE, grow=1)
    for inst in spares:
        if inst.getName() in used:
            box(inst.getBBox(), USED_SPARE, grow=2)
    image.write(sys.argv[2])
    print(f"unit picture {sys.argv[2]}: {WIDTH} x {height} px, {counts.get(True, 0)} unit cells, "
          f"{counts.get(False, 0)} other cells, {len(spares)} spare cells ({len(used)} used), {len(trunk)} trunk nets ({drawn} shapes)")


main()
