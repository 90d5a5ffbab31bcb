# unfolder_chip: synthesis and layout through placement (tools/README.rst names the tools)

.DEFAULT_GOAL := place

include tools/flow.mk
include flow/base.mk
include eco/eco.mk
include tools/eco.mk
include tools/handoff.mk
include scripts/checks.mk
include scripts/ci.mk

# Whole sign-off: the chip from the sources to the sealed, filled GDS, the
# sign-off command on it, then the project's own checks on the same layout.
# Both always run; the target fails if either does (SIGNOFF OPEN passes).
.PHONY: signoff
signoff: finish
	@status=0; \
	signoff run signoff/unfolder_chip.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory checks SIGNOFF_RUN=unfolder_chip || status=1; \
	exit $$status
