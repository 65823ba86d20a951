# ============================================================================
# gds.py : merge the routed DEF with the kit's cell layouts
# ============================================================================

# Run in KLayout: klayout -zz -r flow/gds.py -rd def=... -rd gds=... -rd top=...
# and for a level with hardened blocks -rd blocks="block.gds ..." with their
# abstract in PARTITION_LEF.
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
if os.environ.get("PARTITION_LEF"):
    lef_files.append(os.environ["PARTITION_LEF"])

# The reader takes a relative LEF path from the DEF's folder, and a block
# it can't find becomes a dummy of no size, placed off by its height when
# mirrored.
lef_files = [os.path.abspath(path) for path in lef_files]
block_files = globals().get("blocks", "").split()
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

# Every placed cell must come from a LEF: the reader only warns and makes a
# dummy of a macro that it can't find.
macros = set()
for lef_file in lef_files:
    with open(lef_file) as stream:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.MULTILINE))
missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                  if not layout.cell(index).name.startswith("VIA") and layout.cell(index).name not in macros})
if missing:
    sys.exit(f"gds.py: cells with no LEF macro: {', '.join(missing[:10])}")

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

# ============================================================================
# Hardened blocks
# ============================================================================

# A block's GDS takes the place of the empty cell of its name. Read into the
# merged layout, its kit cells and vias give way to those already here, which
# have the same names and the same drawing, so every cell stays drawn once.
for block_file in block_files:
    names = pya.Layout()
    names.read(block_file)
    for block_top in names.top_cells():
        stub = merged.cell(block_top.name)
        if stub is None:
            sys.exit(f"gds.py: {block_file} holds {block_top.name}, which {design_def} doesn't use")
        if not stub.is_empty():
            sys.exit(f"gds.py: cell {block_top.name} already has a layout")
        stub.name = block_top.name + "_abstract"
        block_options = pya.LoadLayoutOptions()
        block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
        merged.read(block_file, block_options)
        block = merged.cell(block_top.name)
        for parent_index in list(stub.each_parent_cell()):
            for instance in list(merged.cell(parent_index).each_inst()):
                if instance.cell_index == stub.cell_index():
                    instance.cell_index = block.cell_index()
        stub.delete()
        print(f"gds.py: {block_top.name} from {block_file}")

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

# No timestamps, so that a rebuild from the same inputs gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"gds.py: wrote {out_file} with {merged.cells()} cells")
