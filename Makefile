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
# filled GDS, the sign-off command on it, then the project's own checks on the
# same layout. Both always run; the target fails if either does.
.PHONY: signoff handoff
signoff: finish
	@status=0; \
	signoff run signoff/unfolder_chip.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# hand-off views of the current release
handoff: finish
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-views
