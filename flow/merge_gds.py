# klayout -zz -r flow/merge_gds.py -rd design=DEF -rd out=GDS -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." -rd lyt=TECH.lyt
import os
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = os.path.join(os.path.dirname(lyt), config.map_file)
config.read_lef_with_def = False

# routed design, with the cells as abstract views from their LEF
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cell layouts in place of the abstract views
library = pya.Layout()
for path in gds.split():
    library.read(path)
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    print("merge_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out)
print("merge_gds: wrote %s with %d cells under %s" % (out, layout.cells() - 1, top.name))
