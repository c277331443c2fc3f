import os
import re
import sys

import klayout.db as db

DEF_FILE, GDS_FILE = sys.argv[1:3]

# variables of the synthesis run
flow = {}
with open(os.environ["ORFS_VARS"]) as text:
    for line in text:
        match = re.match(r'set env\((\w+)\) "(.*)"$', line.strip())
        if match:
            flow[match.group(1)] = re.sub(r"\$::env\((\w+)\)",
                                          lambda name: flow.get(name.group(1), os.environ.get(name.group(1), "")),
                                          match.group(2))
missing = [name for name in ("DESIGN_NAME", "PLATFORM_DIR", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "GDS_FILES")
           if name not in flow]
if missing:
    sys.exit(f"stream: {' '.join(missing)} not in {os.environ['ORFS_VARS']}")
top_name = flow["DESIGN_NAME"]

# LEF paths are given absolute, because the platform's .lyt counts them from the DEF's folder
# and a DEF streamed from anywhere else loses its vias with only a warning
technology = db.Technology()
technology.load(os.path.join(flow["PLATFORM_DIR"], "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(flow["PLATFORM_DIR"], "sg13g2.map")
lefdef.lef_files = [flow["TECH_LEF"], flow["SC_LEF"]] + flow["ADDITIONAL_LEFS"].split()

layout = db.Layout()
layout.read(DEF_FILE, options)
top = layout.cell(top_name)
dbu = layout.dbu
print(f"stream: die {top.bbox().width() * dbu:.3f} x {top.bbox().height() * dbu:.3f} um")

# vias
# every via that the DEF's wiring places must come out as a via cell in the top cell
# a via is the name that follows a point, whichever LEF or VIAS section defines it
section = None
def_vias = 0
with open(DEF_FILE) as text:
    for line in text:
        fields = line.split()
        if fields and fields[0] in ("NETS", "SPECIALNETS"):
            section = fields[0]
        elif fields and fields[0] == "END":
            section = None
        elif section:
            for index in range(1, len(fields)):
                field = fields[index]
                if fields[index - 1] == ")" and re.match(r"[A-Za-z_]", field) and field not in ("RECT", "MASK", "NEW", "VIRTUAL"):
                    count = 1
                    if index + 4 < len(fields) and fields[index + 1] == "DO":
                        count = int(fields[index + 2]) * int(fields[index + 4])
                    def_vias += count

gds_vias = 0
missing_vias = []
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        gds_vias += instance.size()
        if instance.cell.is_empty():
            missing_vias.append(instance.cell.name)
print(f"stream: {def_vias} vias in the DEF, {gds_vias} in the layout")
if missing_vias or gds_vias != def_vias:
    sys.exit(f"stream: vias lost, {def_vias - gds_vias} missing, empty via cells {sorted(set(missing_vias))}")

# cell layouts
# the LEF views are cleared and the kit's GDS is read over them, vias and DEF fill stay
own = re.compile(r"VIA_|.*_DEF_FILL$")
masters = set(instance.cell.name for instance in top.each_inst() if not own.match(instance.cell.name))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not own.match(cell.name):
        cell.clear()
for path in flow["GDS_FILES"].split():
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

# every cell resolves
# the SRAMs' own GDS holds a few empty bit-cell helpers, which the platform lists in GDS_ALLOW_EMPTY
allowed = re.compile(flow.get("GDS_ALLOW_EMPTY", "") or "$^")
errors = []
allowed_empty = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if cell.name in masters or not allowed.match(cell.name):
            errors.append(f"empty cell {cell.name}")
        else:
            allowed_empty += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")
if list(stream.top_cells()) != [stream.cell(top_name)]:
    errors.append("more than one top cell")
for error in errors:
    print(f"stream: {error}")
if errors:
    sys.exit(f"stream: {len(errors)} errors")
print(f"stream: {len(masters)} masters resolved, {stream.cells()} cells, {allowed_empty} empty SRAM helpers allowed")

stream.write(GDS_FILE)
