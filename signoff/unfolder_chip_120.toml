# Sign-off of unfolder_chip, the 120 MHz grade, on the layout built for the
# 160 MHz grade. Its design description and functional constraints are written
# by scripts/grades.py from the 160 MHz grade's, with the core clock at
# 8.333 ns, adc_clk at 16.667 ns and the one-period bounds at 8.333 ns, so the
# bench, coverage, mutants, gate-level runs and power run at 120 MHz.

include = ["signoff/unfolder_chip.limits.toml", "signoff/unfolder_chip.common.toml", "signoff/unfolder_chip.layout.toml"]
name = "unfolder_chip-120"
design = "designs/unfolder_chip_120.json"

# The build to judge; -D build=... names a saved copy of the flow's outputs
[vars]
build = "build/flow"

[decks]
extra_rules = false

# Modes: functional at 120 MHz, and scan shift, which both grades share
[[mode]]
name = "func"
sdc = ["constraints/func_120.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The specification's core clock, and release 2.0's power at this clock plus
# 5% (32.54 mW), the rule that the 160 MHz grade follows at its own clock
[[goal]]
figure = "period_ns"
max = 8.333

[[goal]]
figure = "power_mw"
max = 34.2
