# Unit testbenches of tests/unit, four-state in the simulator (make unit-tests, make unit-tests-bad),
# and the waveform store's proof of tests/formal (make formal-tests, make formal-tests-bad)

UNIT_BUILD ?= build/unit
UNIT_TIMEOUT ?= 300

# The simulator sizes its build threads by the CPUs it may run on, so each run
# is held to the first UNIT_THREADS of them.
UNIT_THREADS ?= 4
UNIT_CPUS = $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(UNIT_THREADS)])))')
UNIT_SIMULATE = taskset -c $(UNIT_CPUS) tools/simulate.sh
UNIT_TESTS = async_fifo sram_port window_queue solver_lane test_mode level_stretcher link_framer hit_writer \
             solver_control waveform_store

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
# The waveform store's faults below run first.
UNIT_BAD = $(UNIT_BUILD)/bad
WAVEFORM_FAULTS = early-load back-to-back early-valid held-write
EARLY_LOAD_EDIT = s/assign read_done = read_wait;/assign read_done = read_q;/
BACK_TO_BACK_EDIT = s/read_request & ~write & ~held & ~read_pending\[0\];/read_request \& ~write \& ~held;/
HELD_WRITE_EDIT = s/assign bank_write = held | (write & ~read_pending\[0\]);/assign bank_write = write;/

unit-tests-bad: $(addprefix waveform-fault-,$(WAVEFORM_FAULTS))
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

# Waveform store faults, each a one-line edit of a copy of one RTL file, and
# the check that must report it. The early load is seen by the register check
# alone, because the macro model's output is already settled one edge early.
# Without the held write, a write in the cycle after a grant reaches its
# macro at the edge after the read edge.

waveform-fault-early-load: FAULT_FILE = sram_port.sv
waveform-fault-early-load: FAULT_EDIT = $(EARLY_LOAD_EDIT)
waveform-fault-early-load: FAULT_NAME = the read-data register loading at the first edge after the read
waveform-fault-early-load: FAULT_CAUGHT = read-data register loaded at an edge that is not the second after a read

waveform-fault-back-to-back: FAULT_FILE = waveform_store.sv
waveform-fault-back-to-back: FAULT_EDIT = $(BACK_TO_BACK_EDIT)
waveform-fault-back-to-back: FAULT_NAME = grants in consecutive cycles
waveform-fault-back-to-back: FAULT_CAUGHT = macro accessed at the edge after its read

waveform-fault-early-valid: FAULT_FILE = waveform_store.sv
waveform-fault-early-valid: FAULT_EDIT = s/assign read_valid = read_pending\[3\];/assign read_valid = read_pending[2];/
waveform-fault-early-valid: FAULT_NAME = read_valid three cycles after the grant
waveform-fault-early-valid: FAULT_CAUGHT = no grant 4 cycles ago

waveform-fault-held-write: FAULT_FILE = waveform_store.sv
waveform-fault-held-write: FAULT_EDIT = $(HELD_WRITE_EDIT)
waveform-fault-held-write: FAULT_NAME = a write in the cycle after a grant sent straight to its bank
waveform-fault-held-write: FAULT_CAUGHT = macro accessed at the edge after its read

.PHONY: $(addprefix waveform-fault-,$(WAVEFORM_FAULTS))

$(addprefix waveform-fault-,$(WAVEFORM_FAULTS)):
	@test -n "$(PDK_ROOT)" || { echo "unit-tests-bad: cannot run: PDK_ROOT is not set"; exit 1; }
	@fault=$(UNIT_BAD)/$(@:waveform-fault-%=%); mkdir -p $$fault; \
	sed '$(FAULT_EDIT)' rtl/$(FAULT_FILE) > $$fault/$(FAULT_FILE); \
	changed=$$(diff rtl/$(FAULT_FILE) $$fault/$(FAULT_FILE) | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "unit-tests-bad: $(FAULT_NAME) could not be planted ($$changed lines changed): FAIL"; exit 1; }; \
	sed -e "s|^rtl/$(FAULT_FILE)$$|$$fault/$(FAULT_FILE)|" -e 's|\$$PDK_ROOT|$(PDK_ROOT)|g' tests/unit/waveform_store.f > $$fault/waveform_store.f; \
	grep -qx "$$fault/$(FAULT_FILE)" $$fault/waveform_store.f || { echo "unit-tests-bad: file list names no patched $(FAULT_FILE): FAIL"; exit 1; }; \
	$(UNIT_SIMULATE) $$fault/waveform_store.f waveform_store_tb $$fault/waveform_store.log $(UNIT_TIMEOUT); status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$(FAULT_CAUGHT)" $$fault/waveform_store.log \
	    && grep -q "waveform_store: FAIL" $$fault/waveform_store.log; then \
	  echo "unit-tests-bad: waveform_store with $(FAULT_NAME) failed as it must:"; \
	  grep -m1 -F "$(FAULT_CAUGHT)" $$fault/waveform_store.log; grep -m1 "waveform_store: FAIL" $$fault/waveform_store.log; \
	else \
	  echo "unit-tests-bad: waveform_store with $(FAULT_NAME) was not caught (exit status $$status), see $$fault/waveform_store.log: FAIL"; \
	  exit 1; \
	fi

# The waveform store's bank accesses and two-cycle reads at the macro pins,
# proven for any trigger that writes at most every second cycle, with the
# macros replaced by a free model.
FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT ?= 600

.PHONY: formal-tests formal-tests-bad

formal-tests:
	@mkdir -p $(FORMAL_BUILD)
	@timeout $(FORMAL_TIMEOUT) sby -f tests/formal/waveform_store.sby --prefix $(FORMAL_BUILD)/waveform_store \
	  > $(FORMAL_BUILD)/waveform_store.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ -f $(FORMAL_BUILD)/waveform_store_prove/PASS ] && [ -f $(FORMAL_BUILD)/waveform_store_cover/PASS ]; then \
	  covers=$$(grep -c "reached cover statement" $(FORMAL_BUILD)/waveform_store_cover/PASS); \
	  echo "formal-tests: waveform_store proven by k-induction, $$covers covers reached: pass"; \
	else \
	  grep -h "DONE\|failed assertion\|unreached\|ERROR" $(FORMAL_BUILD)/waveform_store.log | head -20; \
	  echo "formal-tests: waveform_store not proven (exit status $$status), see $(FORMAL_BUILD)/waveform_store.log: FAIL"; \
	  exit 1; \
	fi

# The same proof on faults of the unit tests above must fail on the named
# assertion of the proof, not on an assertion of the RTL.
FORMAL_FAULTS = early-load back-to-back held-write

formal-fault-early-load: FAULT_FILE = sram_port.sv
formal-fault-early-load: FAULT_EDIT = $(EARLY_LOAD_EDIT)
formal-fault-early-load: FAULT_NAME = the read-data register loading at the first edge after the read
formal-fault-early-load: FAULT_ASSERTION = load_only_after_read

formal-fault-back-to-back: FAULT_FILE = waveform_store.sv
formal-fault-back-to-back: FAULT_EDIT = $(BACK_TO_BACK_EDIT)
formal-fault-back-to-back: FAULT_NAME = grants in consecutive cycles
formal-fault-back-to-back: FAULT_ASSERTION = access_after_read

formal-fault-held-write: FAULT_FILE = waveform_store.sv
formal-fault-held-write: FAULT_EDIT = $(HELD_WRITE_EDIT)
formal-fault-held-write: FAULT_NAME = a write in the cycle after a grant sent straight to its bank
formal-fault-held-write: FAULT_ASSERTION = access_after_read

.PHONY: $(addprefix formal-fault-,$(FORMAL_FAULTS))

formal-tests-bad: $(addprefix formal-fault-,$(FORMAL_FAULTS))
	@echo "formal-tests-bad: pass"

$(addprefix formal-fault-,$(FORMAL_FAULTS)):
	@fault=$(FORMAL_BUILD)/bad/$(@:formal-fault-%=%); mkdir -p $$fault; \
	sed '$(FAULT_EDIT)' rtl/$(FAULT_FILE) > $$fault/$(FAULT_FILE); \
	changed=$$(diff rtl/$(FAULT_FILE) $$fault/$(FAULT_FILE) | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "formal-tests-bad: $(FAULT_NAME) could not be planted ($$changed lines changed): FAIL"; exit 1; }; \
	sed "s|^rtl/$(FAULT_FILE)$$|$$fault/$(FAULT_FILE)|" tests/formal/waveform_store.sby > $$fault/waveform_store.sby; \
	grep -qx "$$fault/$(FAULT_FILE)" $$fault/waveform_store.sby || { echo "formal-tests-bad: proof names no patched $(FAULT_FILE): FAIL"; exit 1; }; \
	line=$$(grep -n "$(FAULT_ASSERTION): assert" tests/formal/waveform_store_formal.sv | cut -d: -f1); \
	test -n "$$line" || { echo "formal-tests-bad: the proof has no assertion $(FAULT_ASSERTION): FAIL"; exit 1; }; \
	timeout $(FORMAL_TIMEOUT) sby -f $$fault/waveform_store.sby prove --prefix $$fault/waveform_store > $$fault/waveform_store.log 2>&1; status=$$?; \
	if [ $$status -eq 2 ] && grep -q "DONE (FAIL" $$fault/waveform_store.log \
	    && grep -q "failed assertion .* at waveform_store_formal.sv:$$line\." $$fault/waveform_store.log; then \
	  echo "formal-tests-bad: waveform_store with $(FAULT_NAME) failed as it must, on $(FAULT_ASSERTION):"; \
	  grep -m1 "failed assertion .* at waveform_store_formal.sv:$$line\." $$fault/waveform_store.log | sed 's/^SBY [0-9:]* //'; \
	else \
	  echo "formal-tests-bad: waveform_store with $(FAULT_NAME) was not caught by $(FAULT_ASSERTION) (exit status $$status), see $$fault/waveform_store.log: FAIL"; \
	  grep -h "failed assertion" $$fault/waveform_store.log | head -5; \
	  exit 1; \
	fi
