# The kit's extra DRC rules on the derivative's release candidate, run once with --only drc

include = ["signoff/unfolder_chip_w64.limits.toml", "signoff/unfolder_chip.common.toml", "signoff/unfolder_chip_w64.layout.toml"]
design = "designs/unfolder_chip_w64.json"

# The build to judge; -D build=... names a saved copy of the flow's outputs
[vars]
build = "build/flow_w64"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func_120.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
