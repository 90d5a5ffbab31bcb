# Sign-off of release 1.1: release 1.0's layout with STATUS.link_paused wired
# in metal on spare cells (eco/eco.mk builds it)

include = ["signoff/unfolder_chip.limits.toml", "signoff/unfolder_chip.common.toml"]
design = "build/eco/source/design.json"

[vars]
build = "build/eco/flow"

[decks]
extra_rules = false

# Release 1.0's final layout, which the flow rebuilds from this checkout.
# The change may touch the wiring, vias and fill from Metal1 to TopMetal1, so
# only the supply layers above them are listed as held; below Metal1 the
# masks are held by base_layers.
[frozen]
start = "build/flow/def/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "a metal-only change: spare cells are wired on Metal1 to TopMetal1 and their vias, with the metal fill redone over them, while the cells, the layers below Metal1 with their fill, and the TopMetal2 supply grid stay those of release 1.0"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
