import re
import sys

import pya

# Settings from klayout -rd: tech, lefs, definition, cells, design, empty, out
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DEF WITH THE CELLS' ABSTRACTS
layout = pya.Layout()
layout.read(definition, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Cells left without a layout must be the ones named as black boxes.
allowed = re.compile(empty)
missing = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != design]
unexpected = [name for name in missing if not allowed.fullmatch(name)]
if unexpected:
    print(f"gds: no layout for {', '.join(unexpected)}")
    sys.exit(1)

# PINS
# The DEF's pins come in on the pin datatype alone, so they are copied onto the drawn metal, where the
# deck and the top's wires find them.
PIN, DRAWN = 251, 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype == PIN:
        merged_top.shapes(merged.layer(info.layer, DRAWN)).insert(merged_top.shapes(index))

# The library and cell dates are written as zero, so that the same DEF and inputs give the same bytes.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
merged.write(out, save)
print(f"gds: {out}, {len(missing)} black boxes ({', '.join(sorted(set(missing)))})")
