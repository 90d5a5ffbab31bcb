# The kit's extra DRC rules on release 1.1, run once with --only drc

include = ["signoff/unfolder_chip.limits.toml", "signoff/unfolder_chip.common.toml"]
design = "build/eco/source/design.json"

[vars]
build = "build/eco/flow"

[decks]
extra_rules = true
