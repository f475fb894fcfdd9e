"""Holds a placed ble_capture database to the floorplan and scan targets.

Run inside OpenROAD: openroad -python flow/check_floorplan.py build/place/ble_capture.odb
"""

import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
DIE_UM = (4322.88, 876.96)
CORE_UM = (4303.68, 861.84)
PIN_HALO_UM = 40.0
SIDE_HALO_UM = 10.0
SIGNAL_TOP_LAYER = "Metal5"
CLOCK_PORTS = ("core_clk", "smp_clk", "ring_clk")
EAST_PREFIX = "rec_"
NORTH_ROW = ("u_pfb.u_dl0", "u_demod.u_cs0", "u_match.u_tag0", "u_match.u_lrec0", "u_recb.u_pkt0")
SOUTH_ROW = ("u_pfb.u_dl1", "u_demod.u_cs1", "u_match.u_tag1", "u_match.u_lrec1", "u_recb.u_pkt1")
GUIDE_SHARE = 0.9
# Legalization can push a few cells of a tiny unit (init_seq has 16) over a
# guide edge, which says nothing about the unit's place.
GUIDE_SLACK_CELLS = 3
REGISTER_PREFIXES = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dl")
UNITS = ("u_smp", "u_fifo", "u_ring", "u_regs", "u_init", "u_pfb", "u_dft",
         "u_demod", "u_match", "u_learn", "u_recb")
SPARE_PREFIX = "spare_"
SPARE_GROUPS = 78
SPARE_GROUP = {"sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1, "sg13g2_inv_1": 2, "sg13g2_a21oi_1": 1,
               "sg13g2_o21ai_1": 1, "sg13g2_xor2_1": 1, "sg13g2_mux2_1": 1, "sg13g2_buf_1": 1,
               "sg13g2_buf_4": 1, "sg13g2_dfrbpq_1": 2, "sg13g2_tielo": 3, "sg13g2_tiehi": 1}
SPARE_REACH_UM = 150.0

failures = []


def check(name, ok, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not ok:
        failures.append(name)


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin_x, margin_y):
    return [box[0] - margin_x, box[1] - margin_y, box[2] + margin_x, box[3] + margin_y]


def trace_chain(net):
    reached, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst, pin = term.getInst(), term.getMTerm().getName()
            master = inst.getMaster()
            inputs = [other for other in inst.getITerms() if other.isInputSignal()]
            outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
            if master.isBlock():
                continue
            if pin == "SCD":
                reached.append(inst)
                nets += outputs
            elif master.getName() == "sg13g2_dllrq_1" and pin == "D":
                nets += outputs
            elif not master.isSequential() and len(inputs) == 1:
                nets += outputs
    return reached


def read_patch(path):
    """Spare cells of an ECO's patch list, each with its pins' new connections."""
    if not Path(path).is_file():
        sys.exit(f"check_floorplan: no patch list {path}")
    listed = {}
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#") and fields[0].startswith(SPARE_PREFIX):
            if len(fields) < 4:
                sys.exit(f"check_floorplan: patch list line not understood: {line.strip()}")
            listed.setdefault(fields[0], {})[fields[1]] = fields[3]
    return listed


def synthesized_area(stat):
    text = Path(stat).read_text()
    match = re.search(r"Chip area for module '\\ble_capture':\s*([\d.]+)", text)
    if not match:
        sys.exit(f"check_floorplan: no chip area in {stat}")
    return float(match.group(1))


def main():
    arguments = sys.argv[1:]
    patch = None
    if "--patch" in arguments:
        at = arguments.index("--patch")
        if at + 1 >= len(arguments):
            sys.exit("usage: check_floorplan.py DATABASE [STAT] [--patch PATCH_LIST]")
        patch = arguments[at + 1]
        del arguments[at:at + 2]
    if not arguments:
        sys.exit("usage: check_floorplan.py DATABASE [STAT] [--patch PATCH_LIST]")
    path = arguments[0]
    stat = arguments[1] if len(arguments) > 1 else "build/synth/stat.txt"
    listed = read_patch(patch) if patch else {}
    if not Path(path).is_file():
        sys.exit(f"check_floorplan: no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core_width:.2f} x {core_height:.2f} um")

    # Outline and utilization
    start = synthesized_area(stat) / (core_width * core_height)
    check("starting utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{start:.3f} of the core from the synthesized cells and macros")
    die_size = (die[2] - die[0], die[3] - die[1])
    check("frozen outline", all(abs(a - b) < 0.005 for a, b in zip(die_size + (core_width, core_height), DIE_UM + CORE_UM)),
          f"die {die_size[0]:.2f} x {die_size[1]:.2f} um, core {core_width:.2f} x {core_height:.2f} um")

    insts = list(block.getInsts())
    macros = {inst.getName(): inst for inst in insts if inst.getMaster().isBlock()}
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu ** 2
    print(f"now {placed_area / (core_width * core_height):.3f} of the core, {len(cells)} cells, {len(macros)} macros")

    # Macros: rows, orientations, order
    def macro(path):
        inst = macros.get(f"{path}.u_macro")
        if inst is None:
            check(f"macro {path}", False, "not in the database")
        return inst

    check("macro count", len(macros) == 10, f"{len(macros)}")
    columns = []
    for north, south in zip(NORTH_ROW, SOUTH_ROW):
        top, bottom = macro(north), macro(south)
        if top is None or bottom is None:
            continue
        top_box, bottom_box = box_um(top.getBBox(), dbu), box_um(bottom.getBBox(), dbu)
        check(f"{north} north row R0", top.getOrient() == "R0" and abs(top_box[3] - core[3]) < 0.01,
              f"{top.getOrient()}, top edge {top_box[3]:.2f}")
        check(f"{south} south row MX", bottom.getOrient() == "MX" and abs(bottom_box[1] - core[1]) < 0.01,
              f"{bottom.getOrient()}, bottom edge {bottom_box[1]:.2f}")
        columns.append(top_box[0])
    check("data-flow order west to east", columns == sorted(columns) and len(columns) == len(NORTH_ROW))

    # Macros inside the core, on the grid, apart
    grid = tech.getManufacturingGrid()
    for name, inst in macros.items():
        box = inst.getBBox()
        inside = box_um(box, dbu)
        on_grid = all(value % grid == 0 for value in (box.xMin(), box.yMin()))
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        check(f"{name} legal", inside[0] >= core[0] and inside[1] >= core[1] and inside[2] <= core[2]
              and inside[3] <= core[3] and on_grid and fixed, f"{inst.getPlacementStatus()}")
    boxes = {name: box_um(inst.getBBox(), dbu) for name, inst in macros.items()}
    clashes = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    check("macros apart", not clashes, f"{clashes[:3]}")

    # Center band: no macro between the rows
    north_low = min((boxes[f"{name}.u_macro"][1] for name in NORTH_ROW if f"{name}.u_macro" in boxes), default=core[3])
    south_high = max((boxes[f"{name}.u_macro"][3] for name in SOUTH_ROW if f"{name}.u_macro" in boxes), default=core[1])
    band = [core[0], south_high + PIN_HALO_UM, core[2], north_low - PIN_HALO_UM]
    inside_band = [name for name, box in boxes.items() if overlaps(box, band)]
    check("center band unbroken", band[3] > band[1] and not inside_band,
          f"{band[1]:.2f} to {band[3]:.2f} um, {inside_band}")

    # Halos: pin edge and sides; no row and, once legalized, no cell inside them
    row_order = sorted(boxes.values(), key=lambda box: (box[1], box[0]))
    tight = [(a, b) for a in row_order for b in row_order if a is not b and abs(a[1] - b[1]) < 0.01
             and 0 <= b[0] - a[2] < 2 * SIDE_HALO_UM - 0.01]
    check("neighbouring macros two side halos apart", not tight, f"{len(tight)} pairs")
    keepouts = [grown(box, SIDE_HALO_UM - 0.01, PIN_HALO_UM - 0.01) for box in boxes.values()]
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    covered = [row for row in rows if any(overlaps(row, keepout) for keepout in keepouts)]
    check("no rows under macros or halos", not covered, f"{len(covered)} rows")
    row_bottoms = {row.getBBox().yMin() for row in block.getRows()}
    legal = all(inst.getBBox().yMin() in row_bottoms for inst in cells if inst.isPlaced())
    intruders = [inst.getName() for inst in cells if inst.isPlaced()
                 and any(overlaps(box_um(inst.getBBox(), dbu), keepout) for keepout in keepouts)]
    if legal:
        check("halos free of cells", not intruders, f"{len(intruders)} cells, {intruders[:3]}")
    else:
        print(f"NOTE halos free of cells: not judged before legalization ({len(intruders)} cells overlap a halo now)")

    # Clock tree cells stay off macros and halos
    clock_cells, seen = set(), set()
    nets = [port.getNet() for port in block.getBTerms() if port.getName() in CLOCK_PORTS]
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getITerms():
            inst = term.getInst()
            master = inst.getMaster()
            if not term.isInputSignal() or master.isBlock() or master.getName().startswith(REGISTER_PREFIXES):
                continue
            clock_cells.add(inst.getName())
            nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    stray = [name for name in sorted(clock_cells) if any(overlaps(box_um(block.findInst(name).getBBox(), dbu), keepout)
                                                        for keepout in keepouts)]
    if legal:
        check("clock cells off macros and halos", not stray, f"{len(clock_cells)} clock cells, {stray[:3]}")
    else:
        print(f"NOTE clock cells off macros and halos: not judged before legalization ({len(stray)} of {len(clock_cells)} overlap now)")

    # Pins: west and east edges only, layers
    misplaced, clock_pins, top_layer = [], [], tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    for port in block.getBTerms():
        name = port.getName()
        if port.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in port.getBPins() for box in pin.getBoxes()}
            check(f"supply pins of {name} on TopMetal1", layers == {"TopMetal1"}, f"{sorted(layers)}")
            continue
        pins = list(port.getBPins())
        if not pins:
            misplaced.append(f"{name} (no pin)")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                shape = box_um(box, dbu)
                layer = box.getTechLayer()
                side = "west" if shape[0] <= die[0] + 0.01 else "east" if shape[2] >= die[2] - 0.01 else "other"
                wanted = "east" if name.startswith(EAST_PREFIX) else "west"
                if side != wanted or layer.getRoutingLevel() > top_layer:
                    misplaced.append(f"{name} ({side}, {layer.getName()})")
                if name in CLOCK_PORTS:
                    width = min(shape[2] - shape[0], shape[3] - shape[1])
                    clock_pins.append((name, layer.getName(), width, 2 * layer.getWidth() / dbu))
    check("pins on the west and east edges, at most Metal5", not misplaced, f"{misplaced[:5]}")
    bad_clocks = [pin for pin in clock_pins if pin[1] != "Metal5" or pin[2] < pin[3] - 0.001]
    check("clock pins on Metal5 at twice the minimum width", len(clock_pins) == 3 and not bad_clocks, f"{clock_pins}")

    # Supply layers: nothing on TopMetal2, Metal5 straps over every macro
    top_metal2 = [net.getName() for net in block.getNets() for wire in net.getSWires() for box in wire.getWires()
                  if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2"]
    check("TopMetal2 unused", not top_metal2)
    straps = [box_um(box, dbu) for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
              for wire in net.getSWires() for box in wire.getWires()
              if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal5"]
    bare = [name for name, box in boxes.items() if sum(overlaps(strap, box) for strap in straps) < 4]
    check("Metal5 straps over every macro", not bare, f"{bare}")

    # Signal wiring stays on Metal1 to Metal5
    high = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (kind := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_layer:
                high.add(net.getName())
                break
    check("signal wires on Metal1 to Metal5", not high, f"{sorted(high)[:3]}")

    # Flow settings: routing layers and the clock rule
    setup = Path("flow/setup.tcl").read_text()
    layers = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)", setup)
    check("flow routes signals and clocks up to Metal5",
          bool(layers) and all(pair[1] == SIGNAL_TOP_LAYER and pair[3] == SIGNAL_TOP_LAYER for pair in layers), f"{layers}")
    kit = json.loads(Path("build/setup/kit.json").read_text())
    rule = kit["clock_ndr"]
    doubled = sorted(rule) == ["Metal4", "Metal5"] and all(
        abs(rule[name]["width"] - 2 * tech.findLayer(name).getWidth() / dbu) < 1e-6 for name in rule)
    check("clock rule twice the minimum width on Metal4 and Metal5", doubled, f"{rule}")

    # Unit guides: every unit has one, and most of its cells lie in it
    guides = {}
    for region in block.getRegions():
        prop = odb.dbStringProperty.find(region, "units")
        if prop is not None:
            boxes = [box_um(box, dbu) for box in region.getBoundaries()]
            for unit in prop.getValue().split():
                guides[unit] = (region.getName(), boxes)
    check("a guide for every unit", all(unit in guides for unit in UNITS),
          f"{sorted(set(UNITS) - set(guides))}")
    inside, total = {}, {}
    for inst in cells:
        unit = inst.getName().split(".")[0]
        if unit in guides and inst.isPlaced():
            box = box_um(inst.getBBox(), dbu)
            center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            total[unit] = total.get(unit, 0) + 1
            inside[unit] = inside.get(unit, 0) + any(guide[0] <= center[0] <= guide[2] and guide[1] <= center[1] <= guide[3]
                                                     for guide in guides[unit][1])
    shares = {unit: inside[unit] / total[unit] for unit in total}
    print("in guide: " + ", ".join(f"{unit} {share:.0%}" for unit, share in sorted(shares.items())))
    strays = {unit: f"{share:.0%}" for unit, share in shares.items()
              if share < GUIDE_SHARE and total[unit] - inside[unit] > GUIDE_SLACK_CELLS}
    check(f"units at least {GUIDE_SHARE:.0%} inside their guides, or all but {GUIDE_SLACK_CELLS} cells", not strays,
          f"{strays}")

    # Spare flops are plain and on no chain by design, so spares are checked on their own below
    spares = [inst for inst in cells if inst.getName().startswith(SPARE_PREFIX)]
    design = [inst for inst in cells if not inst.getName().startswith(SPARE_PREFIX)]

    # Scan flops
    flops = [inst for inst in design if inst.getMaster().isSequential()]
    plain = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("sg13g2_df")]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    check("every flip-flop is a scan flip-flop", scan and not plain, f"{len(scan)} scan, {len(plain)} plain {plain[:3]}")

    # Scan chains, from the stitch report kept in the database
    report = odb.dbStringProperty.find(block, "scan_chains")
    check("scan chain report in the database", report is not None)
    if report is not None:
        rows = [line.split() for line in report.getValue().splitlines()[1:] if line.strip()]
        lengths = [int(row[1]) for row in rows]
        lockups = sum(int(row[2]) for row in rows)
        changes = sum(len(row[5].split(",")) - 1 for row in rows)
        latches = [inst.getName() for inst in design if inst.getMaster().getName() == "sg13g2_dllrq_1"]
        check("eight scan chains", len(rows) == 8, f"{len(rows)} chains")
        check("chains balanced to one flop", lengths and max(lengths) - min(lengths) <= 1, f"{lengths}")
        check("every scan flop in the chain report", sum(lengths) == len(scan), f"{sum(lengths)} chained, {len(scan)} scan flops")
        check("a lockup latch at every clock change", lockups == changes == len(latches),
              f"{lockups} in the report, {changes} clock changes, {len(latches)} latches")
        firsts = [row[4] for row in rows if ".meta" in row[4]]
        check("no chain ends on a synchronizer's first stage", not firsts, f"{firsts}")

    # Chains traced in the netlist
    # The report only counts, so each chain is also followed from its scan_in
    # port through buffers, lockup latches and scan flops (SCD to Q).
    traced = {}
    for port in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", port.getName())
        if match:
            traced[int(match.group(1))] = trace_chain(port.getNet())
    chained = {inst.getName() for members in traced.values() for inst in members}
    unchained = [inst.getName() for inst in scan if inst.getName() not in chained]
    check("every scan flop on a traced chain", len(traced) == 8 and not unchained,
          f"{[len(traced[chain]) for chain in sorted(traced)]} traced, {len(unchained)} off {unchained[:3]}")

    # Spares
    groups = {}
    for inst in spares:
        groups.setdefault(inst.getName().split("_")[1], []).append(inst)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / dbu ** 2
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu ** 2
    print(f"spares: {len(groups)} groups, {len(spares)} cells, {area:.0f} um2, {area / cell_area:.2%} of {cell_area:.0f} um2 of cells")
    check("spare groups", len(groups) == SPARE_GROUPS, f"{len(groups)} of {SPARE_GROUPS}")
    incomplete = sorted(name for name, members in groups.items()
                        if Counter(inst.getMaster().getName() for inst in members) != Counter(SPARE_GROUP))
    check("every spare group complete", not incomplete, f"{incomplete[:3]}")
    # A spare is used once any of its inputs has left its group's ties. Every
    # used spare must be in the ECO's patch list, and each used spare flop
    # names the register that it stands for (the net on its Q).
    def off_tie(term):
        return term.isInputSignal() and not any(driver.getInst().getName().startswith(SPARE_PREFIX)
                                                and driver.getInst().getMaster().getName().startswith("sg13g2_tie")
                                                for driver in (term.getNet().getITerms() if term.getNet() else [])
                                                if driver.isOutputSignal())
    used = {inst.getName() for inst in spares if any(off_tie(term) for term in inst.getITerms())}
    open_inputs = [f"{inst.getName()}/{term.getMTerm().getName()}" for inst in spares if inst.getName() not in used
                   for term in inst.getITerms() if off_tie(term)]
    check("every unused spare input on a spare tie", not open_inputs, f"{len(open_inputs)} not, {open_inputs[:3]}")
    unlisted = sorted(used - set(listed))
    check("every used spare in the patch list", not unlisted, f"{len(used)} used, {len(unlisted)} not listed {unlisted[:3]}")
    idle = sorted(set(listed) - used)
    check("every listed spare used", not idle, f"{len(listed)} listed, {idle[:3]} still on ties")
    for name in sorted(used):
        inst = block.findInst(name)
        if inst.getMaster().isSequential():
            register = listed.get(name, {}).get("Q")
            q_net = inst.findITerm("Q").getNet()
            check(f"used spare flop {name} stands for {register}", register is not None and q_net is not None
                  and q_net.getName() == register, f"Q on {q_net.getName() if q_net else 'no net'}")
        else:
            print(f"used spare {name} ({inst.getMaster().getName()})")
    spare_flops = [inst for inst in spares if inst.getMaster().isSequential()]
    on_chain = [inst.getName() for inst in spare_flops if inst.getName() in chained
                or (inst.findITerm("SCD") is not None and inst.findITerm("SCD").getNet() is not None)]
    check("spare flops off the chains", not on_chain, f"{len(spare_flops)} spare flops, {on_chain[:3]}")
    flop_names = {inst.getName() for inst in spare_flops}
    loose = [inst.getName() for inst in spares if inst.getName() not in flop_names and not inst.isDoNotTouch()]
    held = [inst.getName() for inst in spare_flops if inst.isDoNotTouch()]
    check("dont_touch on spare logic and ties, not on spare flops", not loose and not held,
          f"{len(loose)} logic cells without, {len(held)} flops with")
    centres = []
    for members in groups.values():
        boxes = [box_um(inst.getBBox(), dbu) for inst in members]
        centres.append((sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                        sum(box[1] + box[3] for box in boxes) / 2 / len(boxes)))
    worst, worst_name = 0.0, ""
    for inst in design:
        master = inst.getMaster()
        if not master.isSequential() or master.getName().startswith("sg13g2_slgcp") or not centres:
            continue
        box = box_um(inst.getBBox(), dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if distance > worst:
            worst, worst_name = distance, inst.getName()
    check(f"every register within {SPARE_REACH_UM:.0f} um of a spare group", centres and worst <= SPARE_REACH_UM,
          f"{worst:.1f} um at most, {worst_name}")

    if failures:
        sys.exit(f"check_floorplan: {len(failures)} checks failed")
    print("check_floorplan: all checks passed")


main()
