# GDS of a routed DEF over the drawn cells and macros (klayout -zz -rd def_file= gds= lyt= lefs= layouts=)
import os
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = os.path.join(os.path.dirname(lyt), options.lefdef_config.map_file)

layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()

# Cells and macros arrive as LEF abstracts: empty them, then take their drawn layout by name
placed = set()
for index in design.each_child_cell():
    child = layout.cell(index)
    if not child.name.startswith("VIA_"):
        placed.add(child.name)
        child.clear()

for path in layouts.split():
    layout.read(path)

missing = sorted(name for name in placed if layout.cell(name).is_empty())
if missing:
    print("merge_gds: no drawn layout for " + " ".join(missing))
    sys.exit(1)

# Drop library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# No time stamps, so that the same layout always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print("merge_gds: wrote %s with %d cells" % (gds, layout.cells()))
