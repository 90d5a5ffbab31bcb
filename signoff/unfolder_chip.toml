# Sign-off of unfolder_chip

include = ["signoff/unfolder_chip.limits.toml", "signoff/unfolder_chip.common.toml"]

# The extra rules run on one core for most of an hour on this die, and a
# release of over 10,000 cells leaves them out as well
[decks]
extra_rules = false
