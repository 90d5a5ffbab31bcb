# Sign-off of unfolder_chip_w64, the 64-window derivative, sold at 120 MHz
# only. Its design description sets the derivative's define, so the bench,
# coverage, mutants, gate-level runs and power run at that grade's clocks.

include = ["signoff/unfolder_chip_w64.limits.toml", "signoff/unfolder_chip.common.toml", "signoff/unfolder_chip_w64.layout.toml"]
design = "designs/unfolder_chip_w64.json"

# The build to judge; -D build=... names a saved copy of the flow's outputs
[vars]
build = "build/flow_w64"

# As on the 32-window chip, the extra rules would run on one core for over an
# hour on this die, and a release of over 10,000 cells leaves them out as well
[decks]
extra_rules = false

# Modes: functional at 120 MHz, and scan shift, which it shares with the
# 32-window chip
[[mode]]
name = "func"
sdc = ["constraints/func_120.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The core clock of the 120 MHz grade, and that grade's power budget
[[goal]]
figure = "period_ns"
max = 8.333

[[goal]]
figure = "power_mw"
max = 34.2
