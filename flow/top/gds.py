import os
import re
import sys

import pya

# Settings from klayout -rd: tech, lefs, definition, cells, design, out
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# Relative LEF paths would count from the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# DEF WITH THE ABSTRACTS
# Every cell but the top is emptied and left as a ghost, which the first layout read for it fills.
layout = pya.Layout()
layout.read(definition, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# LAYOUTS
# The slice's GDS comes first and brings the cells it holds. A cell that is already laid out is kept,
# so that the kit's libraries add no second copy of it.
merged_options = pya.LoadLayoutOptions()
merged_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    layout.read(path, merged_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Only the SRAM may stay without a layout: it is a black box inside the slice's own GDS.
allowed = re.compile(empty)
missing = sorted(set(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != design))
unexpected = [name for name in missing if not allowed.fullmatch(name)]
if unexpected:
    print(f"gds: no layout for {', '.join(unexpected)}")
    sys.exit(1)

# PINS
# The DEF's pins come in on the pin datatype alone, so they are copied onto the drawn metal.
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
print(f"gds: {out}, {len(missing)} black boxes ({', '.join(missing)})")
