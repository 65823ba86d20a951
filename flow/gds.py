# ============================================================================
# gds.py : merge the routed DEF with the kit's cell layouts
# ============================================================================

# Run in KLayout: klayout -zz -r flow/gds.py -rd def=... -rd gds=... -rd top=...
# The kit's LEF, GDS and technology paths come from the environment.

import os
import re
import sys

import pya

design_def = globals()["def"]
top_name = globals()["top"]
out_file = globals()["gds"]

platform = os.environ["PLATFORM_DIR"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = sorted(
    os.path.join(platform, "gds", name)
    for name in os.listdir(os.path.join(platform, "gds"))
    if re.match(r"asap7sc7p5t_28_(R|L|SL)_\d+a\.gds$", name)
)

# The kit ships no layout for either macro, so both stay empty cells with
# their outline, and the sign-off decks take them as black boxes.
allow_empty = re.compile(r"fake.*")

# ============================================================================
# DEF with the kit's layer map
# ============================================================================

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds.py: no cell {top_name} in {design_def}")

# Cell views from the LEF give way to the kit's layouts; vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ============================================================================
# Cell layouts
# ============================================================================

for gds_file in cell_gds:
    layout.read(gds_file)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if allow_empty.match(cell.name):
            print(f"gds.py: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds.py: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds.py: ERROR orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(f"gds.py: {errors} errors")

merged.write(out_file)
print(f"gds.py: wrote {out_file} with {merged.cells()} cells")
