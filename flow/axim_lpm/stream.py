# The top's GDS, from its DEF with the kit's cells and the partition's own
# layout. The partition's stream carries copies of the kit cells, which it
# replaces rather than adds to, so that nothing is drawn twice. Its via cells
# can share a name with a via of the top's own grid that is drawn otherwise
# (VIA_VIA45_1_2_58_58 has another M4 enclosure at each level), so the top's
# vias are renamed before the partition's layout is read.
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design_name).cell_index()

# the DEF's abstracts are cleared, its own vias and fill kept
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design_name}_{cell.name}"
    elif cell.cell_index() != top_index and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

kit_files, block_files = in_files.split(), block_files.split()
for path in kit_files:
    print(f"stream: {path}")
    layout.read(path)
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_files:
    print(f"stream: {path}, replacing cells of the same name")
    layout.read(path, replace)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(layout.cell(design_name))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

# Without time stamps a rebuild's GDS equals the release's byte for byte.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out_file, options)
print(f"stream: {out_file} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
