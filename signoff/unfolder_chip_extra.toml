# The kit's extra DRC rules on the release candidate, run once with --only drc

include = ["signoff/unfolder_chip.limits.toml", "signoff/unfolder_chip.common.toml"]

[decks]
extra_rules = true
