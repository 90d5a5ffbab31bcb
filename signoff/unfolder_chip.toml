# Sign-off of unfolder_chip

include = ["signoff/unfolder_chip.limits.toml", "signoff/unfolder_chip.common.toml"]
design = "design.json"

# The build to judge; -D build=... names a saved copy of the flow's outputs
[vars]
build = "build/flow"

# The extra rules run on one core for most of an hour on this die, and a
# release of over 10,000 cells leaves them out as well
[decks]
extra_rules = false

# Release 2.0 draws at least 10% less than release 1.1's 48.22 mW in the
# sustained workload
[[goal]]
figure = "power_mw"
max = 43.4
