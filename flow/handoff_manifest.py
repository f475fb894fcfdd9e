#!/usr/bin/env python3
"""Manifest of the ble_capture hand-off views."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scale_spef import CAPACITANCE_SCALE  # noqa: E402

DATABASE = os.environ.get("FINAL", "build/final") + "/ble_capture.odb"
LONG_LIFE = "build/setup/long_life.sdc"
KIT = "build/setup/kit.json"
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
RC = {"slow": "maximum RC", "typical": "nominal RC", "fast": "minimum RC"}


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def via_resistances(tech_lef):
    """Resistance of each cut layer of the technology LEF, in ohm."""
    found = {}
    layer = kind = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer, kind = words[1], None
        elif words[:1] == ["TYPE"] and layer:
            kind = words[1]
        elif words[:1] == ["RESISTANCE"] and kind == "CUT" and layer not in found:
            found[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--run", default="")
    args = parser.parse_args()
    folder = Path(args.folder)
    kit = json.loads(Path(KIT).read_text())

    # Views
    views = [("ble_capture.gds", "layout with the kit's cell and SRAM layouts, streamed by flow/final.tcl and flow/stream_gds.py"),
             ("ble_capture.lef", "abstract: signal pins on Metal3 and Metal5, VDD and VSS on TopMetal1, "
                                 "obstructions on Metal1 to TopMetal1 with a window round every pin, nothing on TopMetal2")]
    for corner in CORNERS:
        library = Path(kit["cell_libs"][corner]).stem.replace("sg13g2_stdcell_", "")
        views.append((f"ble_capture_{corner}.lib",
                      f"Liberty timing model at {corner} ({library}), func constraints without the input driving cell, "
                      f"{RC[corner]} parasitics"))
    views += [("ble_capture.v", "final netlist without supply pins"),
              ("ble_capture_pg.v", "final netlist with VDD and VSS on every cell and macro")]
    for corner in CORNERS:
        views.append((f"ble_capture_{corner}.spef", f"parasitics at {RC[corner]}, for the {corner} corner"))
    for mode in MODES:
        views.append((f"ble_capture_{mode}.sdc", f"{mode} mode constraints as written by write_sdc on the final database"))
    views.append(("clock_layers.rpt", "wire length of every clock net above the leaf buffers by layer and width"))
    views.append(("integration_tables.rst", "outline, pin, supply-strap and scan-chain tables of the integration notes"))

    lines = ["ble_capture hand-off views", ""]
    status = git("status", "--porcelain", "--untracked-files=no")
    lines.append(f"Checkout: commit {git('rev-parse', 'HEAD')} ({git('describe', '--always', '--dirty')})"
                 + (", with uncommitted changes" if status else ""))
    database = os.path.realpath(DATABASE)
    lines.append(f"Database: {database}, sha256 {sha256(database)[:16]}")
    lines.append(f"Run: {args.run or 'not named (make handoff HANDOFF_RUN=NAME names it)'}")
    lines.append("Written by make handoff from the final database and the Liberty views of make views.")
    lines.append("")

    width = max(len(name) for name, _ in views)
    for name, what in views:
        path = folder / name
        if not path.is_file():
            sys.exit(f"handoff_manifest: no {path}")
        lines.append(f"{name.ljust(width)}  {path.stat().st_size:>11,} bytes  {what}")
    lines.append("")

    # Derates
    derates = [line.strip() for line in open(LONG_LIFE) if line.startswith("set_timing_derate")]
    for mode in MODES:
        if not re.search(r"^source build/setup/long_life.sdc", Path(f"constraints/ble_capture_{mode}.sdc").read_text(), re.M):
            sys.exit(f"handoff_manifest: constraints/ble_capture_{mode}.sdc does not source {LONG_LIFE}")
    lines.append("Derates")
    lines.append("Both modes' constraints take the long-life view from the setup script, so the two SDC files carry:")
    lines += [f"    {derate}" for derate in derates]
    lines.append("The late cell derate is the 4% aging derate on top of the 5% OCV derate, their product 1.05 x 1.04.")
    lines.append("The Liberty models carry none of them: write_timing_model does not apply set_timing_derate")
    lines.append("(a slow view written with every derate at 1.0 came out byte-identical on the route-6 database).")
    lines.append("The chip applies the derates above to the block's arcs in its own constraints.")
    lines.append("")

    # Parasitics
    cuts = via_resistances(kit["tech_lef"])
    lines.append("Parasitics")
    lines.append("One extraction by OpenRCX in flow/final.tcl with the kit's IHP_rcx_patterns.rules (the only rules file")
    lines.append("for IHP) and the technology LEF's via resistances: "
                 + ", ".join(f"{layer} {value:g}" for layer, value in cuts.items()) + " ohm.")
    for corner in CORNERS:
        factor = CAPACITANCE_SCALE[corner]
        how = "as extracted" if factor == 1.0 else f"every capacitance x{factor}, resistance as extracted"
        lines.append(f"    ble_capture_{corner}.spef: {RC[corner]}, {how}")
    lines.append("The slow and fast scaling is that of the sign-off's timing at those corners. The Liberty view of")
    lines.append("each corner is written with that corner's SPEF.")
    lines.append("")

    # Read-back
    lines.append("Read back")
    for log in sorted((folder / "read").glob("*.log")):
        found = [line.strip() for line in open(log) if line.startswith(("handoff_read:", "handoff_gds:"))]
        lines.append(f"    {log.stem}: {found[-1] if found else 'no result line'}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
