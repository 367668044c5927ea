# Stream a routed DEF to GDS with the cells' own layouts (klayout -zz -r, values by -rd)
#
# The DEF is read with every LEF given by absolute path, because a technology
# file's LEF paths count from the DEF's folder and the vias are lost otherwise.
# Cells come from the GDS libraries by name. A cell that no library holds may
# stay empty only if its name matches allow_empty.

import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so the message is written first.
def fail(message):
    sys.stderr.write(f"gds_merge: {message}\n")
    sys.exit(1)


def_file = globals()["def_file"]
technology_file = globals()["technology"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
allow_empty = re.compile(globals().get("allow_empty", "^$"))
out_file = globals()["out"]
top_name = globals()["top"]

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{def_file} has no cell {top_name}")
used = {layout.cell(index).name for index in top.called_cells()}

for gds_file in gds_files:
    layout.read(gds_file)

missing = []
empty = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_ghost_cell() or cell.is_empty():
        if allow_empty.search(name):
            empty.append(name)
        else:
            missing.append(name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.name != top_name:
        cell.prune_cell()

layout.write(out_file)
print(f"gds_merge: {len(used)} cells under {top_name}, left empty: {' '.join(empty) or 'none'}")
print(f"gds_merge: wrote {out_file}")
