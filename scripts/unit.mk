# Unit testbenches of tests/unit, four-state in the simulator (make unit-tests, make unit-tests-bad)

UNIT_BUILD ?= build/unit
UNIT_TIMEOUT ?= 300

# The simulator sizes its build threads by the CPUs it may run on, so each run
# is held to the first UNIT_THREADS of them.
UNIT_THREADS ?= 4
UNIT_CPUS = $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(UNIT_THREADS)])))')
UNIT_SIMULATE = taskset -c $(UNIT_CPUS) tools/simulate.sh
UNIT_TESTS = async_fifo sram_port window_queue solver_lane test_mode level_stretcher link_framer hit_writer \
             solver_control

.PHONY: unit-tests unit-tests-bad

# A file list names the kit's models by $PDK_ROOT, which is put in here. A test
# passes when the simulator ends without an error and the bench has printed its
# PASS line; a time-out, a crash or a missing line is a failure.
unit-tests:
	@test -n "$(PDK_ROOT)" || { echo "unit-tests: cannot run: PDK_ROOT is not set"; exit 1; }
	@test -n "$(UNIT_CPUS)" || { echo "unit-tests: cannot run: no CPU list"; exit 1; }
	@mkdir -p $(UNIT_BUILD); passed=0; failed=0; \
	for test in $(UNIT_TESTS); do \
	  sed 's|\$$PDK_ROOT|$(PDK_ROOT)|g' tests/unit/$$test.f > $(UNIT_BUILD)/$$test.f; \
	  start=$$(date +%s%N); \
	  $(UNIT_SIMULATE) $(UNIT_BUILD)/$$test.f $${test}_tb $(UNIT_BUILD)/$$test.log $(UNIT_TIMEOUT); status=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  seconds=$$(printf '%d.%03d' $$((seconds / 1000)) $$((seconds % 1000))); \
	  if [ $$status -eq 0 ] && grep -qx "$$test: PASS" $(UNIT_BUILD)/$$test.log; then \
	    passed=$$((passed + 1)); printf '%-18s%-6s%8s s  %s\n' $$test pass $$seconds "$$(grep -m1 "^$$test: [0-9]" $(UNIT_BUILD)/$$test.log)"; \
	  else \
	    failed=$$((failed + 1)); printf '%-18s%-6s%8s s  exit status %d, see %s\n' $$test FAIL $$seconds $$status $(UNIT_BUILD)/$$test.log; \
	    grep -m5 "ERROR\|rror:" $(UNIT_BUILD)/$$test.log; \
	  fi; \
	done; \
	echo "unit-tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The FIFO test on a copy of the FIFO whose entries are all clocked on every
# push. The test must fail on a word read back wrong, not for another reason.
UNIT_BAD = $(UNIT_BUILD)/bad

unit-tests-bad:
	@mkdir -p $(UNIT_BAD)
	@sed 's/\.enable(push && write_pointer\[2:0\] == 3'"'"'(entry)),/.enable(push),/' rtl/async_fifo.sv > $(UNIT_BAD)/async_fifo.sv; \
	changed=$$(diff rtl/async_fifo.sv $(UNIT_BAD)/async_fifo.sv | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "unit-tests-bad: the fault could not be planted ($$changed lines changed): FAIL"; exit 1; }; \
	sed -e 's|^rtl/async_fifo.sv$$|$(UNIT_BAD)/async_fifo.sv|' -e 's|\$$PDK_ROOT|$(PDK_ROOT)|g' tests/unit/async_fifo.f \
	  > $(UNIT_BAD)/async_fifo.f; \
	grep -qx "$(UNIT_BAD)/async_fifo.sv" $(UNIT_BAD)/async_fifo.f || { echo "unit-tests-bad: file list names no patched FIFO: FAIL"; exit 1; }; \
	$(UNIT_SIMULATE) $(UNIT_BAD)/async_fifo.f async_fifo_tb $(UNIT_BAD)/async_fifo.log $(UNIT_TIMEOUT); status=$$?; \
	if [ $$status -eq 1 ] && grep -q "async_fifo: word [0-9]* reads" $(UNIT_BAD)/async_fifo.log \
	    && grep -q "async_fifo: FAIL" $(UNIT_BAD)/async_fifo.log; then \
	  echo "unit-tests-bad: async_fifo with every entry clocked on every push failed as it must:"; \
	  grep -m1 "async_fifo: word" $(UNIT_BAD)/async_fifo.log; grep -m1 "async_fifo: FAIL" $(UNIT_BAD)/async_fifo.log; \
	  echo "unit-tests-bad: pass"; \
	else \
	  echo "unit-tests-bad: async_fifo with every entry clocked on every push was not caught (exit status $$status), see $(UNIT_BAD)/async_fifo.log: FAIL"; \
	  exit 1; \
	fi
