# unfolder_chip: synthesis, layout and sign-off (tools/README.rst names the tools)

.DEFAULT_GOAL := place

include tools/flow.mk
include tools/handoff.mk
include tools/power.mk
include scripts/checks.mk
include scripts/ci.mk
include scripts/unit.mk
include tests/lockstep/lockstep.mk

# Whole sign-off of the current release: the layout from RTL to a sealed,
# filled GDS, the sign-off command on it in each speed grade (160 MHz, which
# the layout is built for, and 120 MHz), then the project's own checks on the
# same layout. Each always runs; the target fails if any does.
SIGNOFF_GRADES = signoff/unfolder_chip.toml signoff/unfolder_chip_120.toml
.PHONY: signoff handoff grades
signoff: finish
	@status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  signoff run $$grade -j 8 || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# The 120 MHz grade's functional constraints and design description, written
# from the 160 MHz grade's (make check-grades compares them)
grades:
	python3 scripts/grades.py

# hand-off views of the current release
handoff: finish
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-views
