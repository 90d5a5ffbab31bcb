# unfolder_chip: synthesis and layout through placement (tools/README.rst names the tools)

.DEFAULT_GOAL := place

include tools/flow.mk
include flow/base.mk
include eco/eco.mk
include tools/eco.mk
include tools/handoff.mk
include scripts/checks.mk
include scripts/ci.mk

# Whole sign-off of the current release, 1.1: release 1.0's layout rebuilt and
# checked against the released DEF, the metal-only change on it, the sign-off
# command on the result, then the project's own checks on the same layout.
# Both always run; the target fails if either does (SIGNOFF OPEN passes).
# `make base` builds release 1.0 alone.
.PHONY: signoff
signoff: signoff-1.1
