# GDS of ble_capture from its final DEF, with the kit's cell and SRAM layouts
# Run as: klayout -b -r flow/stream_gds.py -rd def_file=DEF -rd gds_file=GDS -rd kit=build/setup/kit.json
import json
import os
import sys

import pya

setup = json.load(open(kit))
pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
cell_gds = pdk + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
macro_gds = [lef.replace("/lef/", "/gds/")[:-4] + ".gds" for lef in setup["macro_lefs"]]
for path in [cell_gds, *macro_gds]:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: no layout {path}")

# Cells come from their GDS by the FOREIGN name of each LEF macro, never
# from the LEF abstract.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = setup["platform"] + "/sg13g2.map"
config.lef_files = [setup["tech_lef"], setup["cell_lef"], *setup["macro_lefs"]]
config.read_lef_with_def = False
config.macro_layout_files = [cell_gds, *macro_gds]
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "ble_capture":
    sys.exit("stream_gds: the DEF gave no top cell ble_capture")

# Every placed master must have come with its layout.
activ = layout.find_layer(1, 0)
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() or (activ is not None and child.name.startswith("sg13g2_")
                            and child.bbox_per_layer(activ).empty()
                            and not child.name.startswith(("sg13g2_fill", "sg13g2_decap"))):
        empty.append(child.name)
if empty:
    sys.exit(f"stream_gds: {len(empty)} masters have no layout, such as {sorted(empty)[:5]}")

# The GDS records no write time (KLayout writes the clock's time into the
# library and every structure by default), so two builds of equal DEF give
# equal GDS. repeat-2 found its two GDS different while every database
# before them was equal.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"stream_gds: {gds_file}, {top.child_instances()} instances in ble_capture")
