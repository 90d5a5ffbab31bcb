# Sign-off of unfolder_chip, the 160 MHz grade, which the layout is built for

include = ["signoff/unfolder_chip.limits.toml", "signoff/unfolder_chip.common.toml", "signoff/unfolder_chip.layout.toml"]
design = "design.json"

# The build to judge; -D build=... names a saved copy of the flow's outputs
[vars]
build = "build/flow"

# The extra rules run on one core for most of an hour on this die, and a
# release of over 10,000 cells leaves them out as well
[decks]
extra_rules = false

# Modes: functional at 160 MHz, and scan shift, which both grades share
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 3.0, the 160 MHz grade: the core clock at 6.25 ns, a window of the
# sustained workload in 40 us, and release 2.0's energy a sample at the faster
# clock plus 5% (32.54 mW at 120 MHz is 43.39 mW at 160 MHz)
[[goal]]
figure = "period_ns"
max = 6.25

[[goal]]
figure = "window_time_ns"
value = "bench_window_cycles * period_ns"
max = 40000

[[goal]]
figure = "power_mw"
max = 45.6

# Release 3.2: at least 0.1 ns of setup slack in both modes at every corner,
# so that an ECO or a new extraction cannot take the grade's margin away
[[goal]]
figure = "setup_slack_ns"
min = 0.100
