# unfolder_chip and its 64-window derivative: synthesis, layout and sign-off (tools/README.rst names the tools)

.DEFAULT_GOAL := place

include tools/flow.mk
include tools/handoff.mk
include tools/power.mk
include scripts/checks.mk
include scripts/ci.mk
include scripts/unit.mk
include tests/lockstep/lockstep.mk
include atpg/patterns.mk
include scripts/pattern_checks.mk
include scripts/functional.mk
include grading/grading.mk
include tests/bench_faults.mk
include tests/bench_run.mk
include tests/table_wait.mk
include tests/baseline_stuck.mk

# Whole sign-off of both products: each layout from RTL to a sealed, filled GDS,
# the 32-window chip's and then the derivative's, the sign-off command on each
# configuration in turn (the 32-window chip at 160 MHz, which its layout is built
# for, and at 120 MHz, then the derivative at 120 MHz), then the project's own
# checks on each layout. Each step always runs; the target fails if any does.
SIGNOFF_CONFIGS = signoff/unfolder_chip.toml signoff/unfolder_chip_120.toml signoff/unfolder_chip_w64.toml
SIGNOFF_THREADS = 8
.PHONY: signoff handoff handoff-clean grades
signoff:
	@status=0; \
	$(MAKE) --no-print-directory VARIANT= finish || status=1; \
	$(MAKE) --no-print-directory VARIANT=w64 finish || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config -j $(SIGNOFF_THREADS) || status=1; \
	done; \
	$(MAKE) --no-print-directory VARIANT= checks || status=1; \
	$(MAKE) --no-print-directory VARIANT=w64 checks || status=1; \
	exit $$status

# The 120 MHz grade's functional constraints and design description, written
# from the 160 MHz grade's (make check-grades compares them)
grades:
	python3 scripts/grades.py

# Hand-off views of both products, each in its own folder, with its scan patterns and functional test
handoff:
	@status=0; \
	for variant in "" w64; do \
	  { $(MAKE) --no-print-directory VARIANT=$$variant finish && \
	    $(MAKE) --no-print-directory VARIANT=$$variant handoff-clean && \
	    $(MAKE) --no-print-directory VARIANT=$$variant handoff-views && \
	    $(MAKE) --no-print-directory VARIANT=$$variant handoff-patterns && \
	    $(MAKE) --no-print-directory VARIANT=$$variant handoff-functional; } || status=1; \
	done; \
	exit $$status

handoff-clean:
	rm -rf $(HANDOFF_DIR)
