# Sign-off of release 1.1: release 1.0's layout with STATUS.link_paused wired
# in metal on spare cells (eco/eco.mk builds it)

include = ["signoff/unfolder_chip.limits.toml", "signoff/unfolder_chip.common.toml"]
design = "build/eco/source/design.json"

[vars]
build = "build/eco/flow"

[decks]
extra_rules = false

# Release 1.0's final layout, which the flow rebuilds from this checkout
[frozen]
start = "build/flow/def/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2", "TopMetal2"]
reason = "a metal-only change: the spare cells are wired by the wiring and vias from Metal1 up, with the metal fill redone over them, so the masks below Metal1 stay those of release 1.0"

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
