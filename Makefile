# unfolder_chip: synthesis and layout through placement (tools/README.rst names the tools)

.DEFAULT_GOAL := place

include tools/flow.mk
include tools/handoff.mk
include scripts/checks.mk
include scripts/ci.mk
