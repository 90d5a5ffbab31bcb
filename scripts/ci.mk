# Checks of every landing: function, flow through placement, equivalence,
# early sign-off and the floorplan targets, for the 32-window chip and then for
# its 64-window derivative. Each step's outcome is counted, and the last line
# gives the totals.

CI_BUILD := build/ci
CI_THREADS := 8
PLACED_DB = $(RESULTS)/3_place.odb

# The build's sign-off configuration and its own folders under CI_BUILD
CI_SIGNOFF = signoff/unfolder_chip$(if $(VARIANT),_$(VARIANT)).toml
CI_SUFFIX = $(if $(VARIANT),_$(VARIANT))

CI_STEPS = ci-model ci-function ci-function-120 ci-unit ci-table-wait ci-baseline-stuck ci-patterns place ci-equivalence ci-test-mode ci-early ci-floorplan \
           ci-function-w64 place-w64 ci-equivalence-w64 ci-test-mode-w64 ci-early-w64 ci-floorplan-w64

.PHONY: ci ci-model ci-function ci-function-120 ci-unit ci-table-wait ci-baseline-stuck ci-patterns ci-equivalence ci-test-mode ci-early ci-floorplan \
        ci-function-w64 place-w64 ci-equivalence-w64 ci-test-mode-w64 ci-early-w64 ci-floorplan-w64

ci:
	@rm -rf $(CI_BUILD) && mkdir -p $(CI_BUILD)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_BUILD)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -30 $(CI_BUILD)/$$step.log; \
	  fi; \
	  grep -h "^SIGNOFF\|Verdict\|^PASS\|^FAIL\|^OPEN\|misses\|Ran \|^OK" $(CI_BUILD)/$$step.log | tail -20; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# reference model
ci-model:
	python3 -m unittest discover -s tests/model -v

# design, bench, coverage and mutants by the sign-off command, at the 160 MHz grade's clocks
ci-function:
	signoff run signoff/unfolder_chip.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_BUILD)/function

# the bench at the 120 MHz grade's clocks, and its files against their source
ci-function-120:
	$(MAKE) --no-print-directory check-grades
	signoff run signoff/unfolder_chip_120.toml --only lock,design,bench -j $(CI_THREADS) --out $(CI_BUILD)/function_120

# unit tests and the waveform store's proof, and their failure on planted faults
ci-unit:
	$(MAKE) --no-print-directory unit-tests UNIT_BUILD=$(CI_BUILD)/unit
	$(MAKE) --no-print-directory unit-tests-bad UNIT_BUILD=$(CI_BUILD)/unit
	$(MAKE) --no-print-directory formal-tests FORMAL_BUILD=$(CI_BUILD)/formal
	$(MAKE) --no-print-directory formal-tests-bad FORMAL_BUILD=$(CI_BUILD)/formal

# the bench's TABLE_DATA reads across the solver's kernel copy, and their failure at a slow clk
ci-table-wait:
	$(MAKE) --no-print-directory bench-table-wait TABLE_WAIT_BUILD=$(CI_BUILD)/table_wait
	$(MAKE) --no-print-directory bench-table-wait-bad TABLE_WAIT_BUILD=$(CI_BUILD)/table_wait

# the bench's baseline at BASELINE_STUCK 65,535, and its failure on the above counter's planted faults
ci-baseline-stuck:
	$(MAKE) --no-print-directory bench-baseline-stuck BASELINE_STUCK_BUILD=$(CI_BUILD)/baseline_stuck
	$(MAKE) --no-print-directory bench-baseline-stuck-bad BASELINE_STUCK_BUILD=$(CI_BUILD)/baseline_stuck

# the pattern generator's and the fault grading's unit tests and their bad inputs, and the
# pattern checks on a small chip
ci-patterns:
	$(MAKE) --no-print-directory pattern-tests ATPG_BUILD=$(CI_BUILD)/atpg PATTERN_TEST_WORK=$(CI_BUILD)/atpg/tests
	$(MAKE) --no-print-directory pattern-tests-bad ATPG_BUILD=$(CI_BUILD)/atpg PATTERN_TEST_WORK=$(CI_BUILD)/atpg/tests
	$(MAKE) --no-print-directory grading-tests GRADING_BUILD=$(CI_BUILD)/grading
	$(MAKE) --no-print-directory grading-tests-bad GRADING_BUILD=$(CI_BUILD)/grading
	$(MAKE) --no-print-directory pattern-check-tests PATTERN_CASE_DIR=$(CI_BUILD)/pattern_check_tests

# the placed netlist against the build's RTL
ci-equivalence: place
	tools/equivalence.sh $(PLACED_DB) $(CI_BUILD)/equivalence$(CI_SUFFIX) $(DESIGN_JSON)

# the placed netlist against the synthesized one with test_mode high and scan_en low
ci-test-mode: place
	tools/test_mode_equivalence.sh $(PLACED_DB) $(NETLIST) $(CI_BUILD)/test_mode$(CI_SUFFIX) $(DESIGN_JSON)

# constraints and taps on the placed layout, in every mode and corner
ci-early: place
	signoff run $(CI_SIGNOFF) --early $(DEF_DIR)/3_place.def -j $(CI_THREADS) --out $(CI_BUILD)/early$(CI_SUFFIX)

# Floorplan and scan targets, and the check's own failure on bad inputs: the
# project's case, and this layout with a waveform bank moved out of its row
ci-floorplan: place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-floorplan-moved-bank

# The derivative: its design and bench, then the steps above on its own layout
ci-function-w64:
	signoff run signoff/unfolder_chip_w64.toml --only lock,design,bench -j $(CI_THREADS) --out $(CI_BUILD)/function_w64

place-w64 ci-equivalence-w64 ci-test-mode-w64 ci-early-w64:
	$(MAKE) --no-print-directory VARIANT=w64 $(@:-w64=)

# The floorplan check's failing case is a 32-window layout, whose SRAMs the
# derivative's views lack, so the derivative's own failing case is the moved bank
ci-floorplan-w64: place-w64
	$(MAKE) --no-print-directory VARIANT=w64 check-floorplan
	$(MAKE) --no-print-directory VARIANT=w64 check-floorplan-moved-bank
