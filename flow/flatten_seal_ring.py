# Seal ring shapes into the top cell, which must stay the only cell above the design's own
import sys

import klayout.db

layout = klayout.db.Layout()
layout.read(input)
top = layout.cell(top_cell)

seal_cells = set()
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("sealring"):
        seal_cells.add(instance.cell_index)
        instance.flatten()

# The ring's own cells are left without a parent once flattened, and a second top
# cell would be read as the design by some tools.
for index in seal_cells:
    if layout.cell(index).parent_cells() == 0:
        layout.prune_cell(index, -1)

tops = [cell.name for cell in layout.top_cells()]
if not seal_cells or tops != [top_cell]:
    print(f"seal ring: {len(seal_cells)} ring cells flattened, top cells {tops}", file=sys.stderr)
    sys.exit(1)
layout.write(output)
