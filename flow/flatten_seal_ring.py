# Seal ring shapes into the top cell, which must stay the only cell above the design's own
import klayout.db

layout = klayout.db.Layout()
layout.read(input)
top = layout.top_cell()
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("sealring"):
        instance.flatten()
layout.cleanup()
layout.write(output)
