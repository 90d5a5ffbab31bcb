# The kit's extra DRC rules on the release candidate, run once with --only drc

include = ["signoff/unfolder_chip.limits.toml", "signoff/unfolder_chip.common.toml", "signoff/unfolder_chip.layout.toml"]
design = "design.json"

# The build to judge; -D build=... names a saved copy of the flow's outputs
[vars]
build = "build/flow"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
