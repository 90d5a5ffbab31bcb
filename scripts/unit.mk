# Unit testbenches of tests/unit, four-state in the simulator (make unit-tests, make unit-tests-bad),
# and the waveform store's proof of tests/formal (make formal-tests, make formal-tests-bad)

UNIT_BUILD ?= build/unit
UNIT_TIMEOUT ?= 300

# The simulator sizes its build threads by the CPUs it may run on, so each run
# is held to the first UNIT_THREADS of them.
UNIT_THREADS ?= 4
UNIT_CPUS = $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(UNIT_THREADS)])))')
UNIT_SIMULATE = taskset -c $(UNIT_CPUS) tools/simulate.sh
UNIT_TESTS = async_fifo sram_port sram_port_volatile sram_port_bank sram_port_bank_volatile window_queue solver_lane \
             test_mode level_stretcher link_framer hit_writer solver_control waveform_store coefficient_store \
             output_buffer memory_bist

# The port's bench also runs on a waveform bank (_bank) and on an SRAM model
# of its own whose A_DOUT is valid only in the cycle before the read-data
# register takes it (_volatile). Each variant has its own file list.

# These also run in the 64-window build, as <test>_w64 with UNFOLDER_W64 defined
UNIT_TESTS_W64 = waveform_store coefficient_store output_buffer memory_bist
UNIT_RUNS = $(UNIT_TESTS) $(addsuffix _w64,$(UNIT_TESTS_W64))

.PHONY: unit-tests unit-tests-bad

# A file list names the kit's models by $PDK_ROOT, which is put in here. A test
# passes when the simulator ends without an error and the bench has printed its
# PASS line; a time-out, a crash or a missing line is a failure.
unit-tests:
	@test -n "$(PDK_ROOT)" || { echo "unit-tests: cannot run: PDK_ROOT is not set"; exit 1; }
	@test -n "$(UNIT_CPUS)" || { echo "unit-tests: cannot run: no CPU list"; exit 1; }
	@mkdir -p $(UNIT_BUILD); passed=0; failed=0; \
	for run in $(UNIT_RUNS); do \
	  test=$${run%_w64}; \
	  case $$test in sram_port_*) bench=sram_port;; *) bench=$$test;; esac; \
	  { test $$run = $$test || echo "-DUNFOLDER_W64"; sed 's|\$$PDK_ROOT|$(PDK_ROOT)|g' tests/unit/$$test.f; } > $(UNIT_BUILD)/$$run.f; \
	  start=$$(date +%s%N); \
	  $(UNIT_SIMULATE) $(UNIT_BUILD)/$$run.f $${bench}_tb $(UNIT_BUILD)/$$run.log $(UNIT_TIMEOUT); status=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  seconds=$$(printf '%d.%03d' $$((seconds / 1000)) $$((seconds % 1000))); \
	  if [ $$status -eq 0 ] && grep -qx "$$bench: PASS" $(UNIT_BUILD)/$$run.log; then \
	    passed=$$((passed + 1)); printf '%-24s%-6s%8s s  %s\n' $$run pass $$seconds "$$(grep -m1 "^$$bench: [0-9]" $(UNIT_BUILD)/$$run.log)"; \
	  else \
	    failed=$$((failed + 1)); printf '%-24s%-6s%8s s  exit status %d, see %s\n' $$run FAIL $$seconds $$status $(UNIT_BUILD)/$$run.log; \
	    grep -m5 "ERROR\|rror:" $(UNIT_BUILD)/$$run.log; \
	  fi; \
	done; \
	echo "unit-tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The FIFO test on a copy of the FIFO whose entries are all clocked on every
# push. The test must fail on a word read back wrong, not for another reason.
# The faults of the memories and of the memory test below run first.
UNIT_BAD = $(UNIT_BUILD)/bad
WAVEFORM_FAULTS = early-load back-to-back early-valid held-write
UNIT_FAULTS = $(addprefix waveform-fault-,$(WAVEFORM_FAULTS) $(addsuffix -w64,$(WAVEFORM_FAULTS)) released-bank-w64) \
              $(addprefix coefficient-fault-,descriptor-on-coefficients descriptor-on-coefficients-w64 \
                grant-beside-solver descriptor-at-32-w64 released-macro-w64) \
              $(addprefix buffer-fault-,full-late full-late-w64 full-at-256-w64 read-wrap-at-256-w64)
BIST_FAULTS = $(foreach fault,compare-off fail-stuck entry-idle bank-idle read-register-cleared,bist-fault-$(fault) bist-fault-$(fault)-w64)
PORT_FAULTS = port-fault-read-flag port-fault-read-wait
EARLY_LOAD_EDIT = s/assign read_done = read_wait;/assign read_done = read_q;/
BACK_TO_BACK_EDIT = s/read_request & ~write & ~held & ~read_pending\[0\];/read_request \& ~write \& ~held;/
HELD_WRITE_EDIT = s/assign bank_write = held | (write & ~read_pending\[0\]);/assign bank_write = write;/

unit-tests-bad: $(UNIT_FAULTS) $(BIST_FAULTS) $(PORT_FAULTS)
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

# Memory faults, each a one-line edit of a copy of one RTL file, and the
# check that must report it. A name ending in -w64 runs in the 64-window
# build. The early load is seen by the register check alone, because the
# macro model's output is already settled one edge early. Without the held
# write, a write in the cycle after a grant reaches its macro at the edge
# after the read edge. The edits reach sed through the environment, since
# some hold quotes.
export FAULT_EDIT
%-w64: FAULT_DEFINE = -DUNFOLDER_W64
%-w64: FAULT_RUN = $(FAULT_BENCH)_w64
%-w64: FORMAL_TASK = prove_w64
FAULT_RUN = $(FAULT_BENCH)
FORMAL_TASK = prove

waveform-fault-early-load waveform-fault-early-load-w64: FAULT_FILE = sram_port.sv
waveform-fault-early-load waveform-fault-early-load-w64: FAULT_EDIT = $(EARLY_LOAD_EDIT)
waveform-fault-early-load waveform-fault-early-load-w64: FAULT_NAME = the read-data register loading at the first edge after the read
waveform-fault-early-load waveform-fault-early-load-w64: FAULT_CAUGHT = read-data register loaded at an edge that is not the second after a read

waveform-fault-back-to-back waveform-fault-back-to-back-w64: FAULT_FILE = waveform_store.sv
waveform-fault-back-to-back waveform-fault-back-to-back-w64: FAULT_EDIT = $(BACK_TO_BACK_EDIT)
waveform-fault-back-to-back waveform-fault-back-to-back-w64: FAULT_NAME = grants in consecutive cycles
waveform-fault-back-to-back waveform-fault-back-to-back-w64: FAULT_CAUGHT = macro accessed at the edge after its read

waveform-fault-early-valid waveform-fault-early-valid-w64: FAULT_FILE = waveform_store.sv
waveform-fault-early-valid waveform-fault-early-valid-w64: FAULT_EDIT = s/assign read_valid = read_pending\[3\];/assign read_valid = read_pending[2];/
waveform-fault-early-valid waveform-fault-early-valid-w64: FAULT_NAME = read_valid three cycles after the grant
waveform-fault-early-valid waveform-fault-early-valid-w64: FAULT_CAUGHT = no grant 4 cycles ago

waveform-fault-held-write waveform-fault-held-write-w64: FAULT_FILE = waveform_store.sv
waveform-fault-held-write waveform-fault-held-write-w64: FAULT_EDIT = $(HELD_WRITE_EDIT)
waveform-fault-held-write waveform-fault-held-write-w64: FAULT_NAME = a write in the cycle after a grant sent straight to its bank
waveform-fault-held-write waveform-fault-held-write-w64: FAULT_CAUGHT = macro accessed at the edge after its read

# Bank 0 alone on the released 512-word macro, which drops the slot's top bit
waveform-fault-released-bank-w64: FAULT_FILE = waveform_store.sv
waveform-fault-released-bank-w64: FAULT_EDIT = 0,/^  sram_1024x16$$/s//  sram_512x16/
waveform-fault-released-bank-w64: FAULT_NAME = bank 0 on the 512x16 macro
waveform-fault-released-bank-w64: FAULT_CAUGHT = write did not reach its bank at its edge (bank 0

coefficient-fault-descriptor-on-coefficients coefficient-fault-descriptor-on-coefficients-w64: FAULT_FILE = coefficient_store.sv
coefficient-fault-descriptor-on-coefficients coefficient-fault-descriptor-on-coefficients-w64: FAULT_EDIT = s/COEFFICIENT_ADDRESS_BITS'({1'b1, desc_write_slot})/COEFFICIENT_ADDRESS_BITS'({1'b0, desc_write_slot})/
coefficient-fault-descriptor-on-coefficients coefficient-fault-descriptor-on-coefficients-w64: FAULT_NAME = descriptors at word slot
coefficient-fault-descriptor-on-coefficients: FAULT_CAUGHT = descriptor of slot 0 written at word 0, word 32 expected
coefficient-fault-descriptor-on-coefficients-w64: FAULT_CAUGHT = descriptor of slot 0 written at word 0, word 64 expected

coefficient-fault-grant-beside-solver: FAULT_FILE = coefficient_store.sv
coefficient-fault-grant-beside-solver: FAULT_EDIT = s/assign desc_write_grant = desc_write_request && !solver_request;/assign desc_write_grant = desc_write_request;/
coefficient-fault-grant-beside-solver: FAULT_NAME = descriptor writes granted beside a solver access
coefficient-fault-grant-beside-solver: FAULT_CAUGHT = desc_write_grant 1 with descriptor request 1 and solver request 1

coefficient-fault-descriptor-at-32-w64: FAULT_FILE = coefficient_store.sv
coefficient-fault-descriptor-at-32-w64: FAULT_EDIT = s/COEFFICIENT_ADDRESS_BITS'({1'b1, desc_write_slot})/COEFFICIENT_ADDRESS_BITS'(32 + desc_write_slot)/
coefficient-fault-descriptor-at-32-w64: FAULT_NAME = descriptors at word 32 + slot
coefficient-fault-descriptor-at-32-w64: FAULT_CAUGHT = descriptor of slot 0 written at word 32, word 64 expected

# The released 64x64 macro, on which word 64 + slot wraps onto the coefficients
coefficient-fault-released-macro-w64: FAULT_FILE = coefficient_store.sv
coefficient-fault-released-macro-w64: FAULT_EDIT = s/^  sram_256x64$$/  sram_64x64/
coefficient-fault-released-macro-w64: FAULT_NAME = the 64x64 macro
coefficient-fault-released-macro-w64: FAULT_CAUGHT = descriptor of slot 0 written at word 0, word 64 expected

buffer-fault-full-late buffer-fault-full-late-w64: FAULT_FILE = hit_writer.sv
buffer-fault-full-late buffer-fault-full-late-w64: FAULT_EDIT = s/read_pointer < BUFFER_POINTER_BITS'(BUFFER_WORDS);/read_pointer <= BUFFER_POINTER_BITS'(BUFFER_WORDS);/
buffer-fault-full-late buffer-fault-full-late-w64: FAULT_NAME = the buffer full one word late
buffer-fault-full-late: FAULT_CAUGHT = item_ready 1 for a hit item with 256 words pending, 0 expected
buffer-fault-full-late-w64: FAULT_CAUGHT = item_ready 1 for a hit item with 512 words pending, 0 expected

buffer-fault-full-at-256-w64: FAULT_FILE = hit_writer.sv
buffer-fault-full-at-256-w64: FAULT_EDIT = s/read_pointer < BUFFER_POINTER_BITS'(BUFFER_WORDS);/read_pointer < BUFFER_POINTER_BITS'(256);/
buffer-fault-full-at-256-w64: FAULT_NAME = the buffer full at 256 words
buffer-fault-full-at-256-w64: FAULT_CAUGHT = item_ready 0 for a hit item with 256 words pending, 1 expected

buffer-fault-read-wrap-at-256-w64: FAULT_FILE = link_framer.sv
buffer-fault-read-wrap-at-256-w64: FAULT_EDIT = s/assign buffer_read_address = read_pointer\[BUFFER_ADDRESS_BITS-1:0\];/assign buffer_read_address = read_pointer[7:0];/
buffer-fault-read-wrap-at-256-w64: FAULT_NAME = the framer's read address wrapping at 256
buffer-fault-read-wrap-at-256-w64: FAULT_CAUGHT = framer reads address 0 for word 256 of the stream, address 256 expected

$(addprefix waveform-fault-,$(WAVEFORM_FAULTS) $(addsuffix -w64,$(WAVEFORM_FAULTS)) released-bank-w64): FAULT_BENCH = waveform_store
$(filter coefficient-fault-%,$(UNIT_FAULTS)): FAULT_BENCH = coefficient_store
$(filter buffer-fault-%,$(UNIT_FAULTS)): FAULT_BENCH = output_buffer

.PHONY: $(UNIT_FAULTS)

$(UNIT_FAULTS):
	@test -n "$(PDK_ROOT)" || { echo "unit-tests-bad: cannot run: PDK_ROOT is not set"; exit 1; }
	@fault=$(UNIT_BAD)/$@; mkdir -p $$fault; \
	sed "$$FAULT_EDIT" rtl/$(FAULT_FILE) > $$fault/$(FAULT_FILE); \
	changed=$$(diff rtl/$(FAULT_FILE) $$fault/$(FAULT_FILE) | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "unit-tests-bad: $(FAULT_NAME) could not be planted ($$changed lines changed): FAIL"; exit 1; }; \
	{ test -z "$(FAULT_DEFINE)" || echo "$(FAULT_DEFINE)"; \
	  sed -e "s|^rtl/$(FAULT_FILE)$$|$$fault/$(FAULT_FILE)|" -e 's|\$$PDK_ROOT|$(PDK_ROOT)|g' tests/unit/$(FAULT_BENCH).f; } \
	  > $$fault/$(FAULT_BENCH).f; \
	grep -qx "$$fault/$(FAULT_FILE)" $$fault/$(FAULT_BENCH).f || { echo "unit-tests-bad: file list names no patched $(FAULT_FILE): FAIL"; exit 1; }; \
	$(UNIT_SIMULATE) $$fault/$(FAULT_BENCH).f $(FAULT_BENCH)_tb $$fault/$(FAULT_BENCH).log $(UNIT_TIMEOUT); status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$(FAULT_CAUGHT)" $$fault/$(FAULT_BENCH).log \
	    && grep -q "$(FAULT_BENCH): FAIL" $$fault/$(FAULT_BENCH).log; then \
	  echo "unit-tests-bad: $(FAULT_RUN) with $(FAULT_NAME) failed as it must:"; \
	  grep -m1 -F "$(FAULT_CAUGHT)" $$fault/$(FAULT_BENCH).log; grep -m1 "$(FAULT_BENCH): FAIL" $$fault/$(FAULT_BENCH).log; \
	else \
	  echo "unit-tests-bad: $(FAULT_RUN) with $(FAULT_NAME) was not caught (exit status $$status), see $$fault/$(FAULT_BENCH).log: FAIL"; \
	  exit 1; \
	fi

# Design faults of the memory test, each a patch of tests/faults applied to a
# copy of rtl/, and the line of the memory test bench that must report it.
# The entry and bank faults must also trip an assertion of the RTL file named.
bist-fault-compare-off bist-fault-compare-off-w64: FAULT_PATCH = collar_compare_off
bist-fault-compare-off bist-fault-compare-off-w64: FAULT_CAUGHT = fail flag 0, 1 expected from the read register (macro 0)

bist-fault-fail-stuck bist-fault-fail-stuck-w64: FAULT_PATCH = fail_flag_stuck
bist-fault-fail-stuck bist-fault-fail-stuck-w64: FAULT_CAUGHT = fail flag 0, 1 expected from the read register (macro 0)

bist-fault-entry-idle bist-fault-entry-idle-w64: FAULT_PATCH = entry_idle_missing
bist-fault-entry-idle bist-fault-entry-idle-w64: FAULT_CAUGHT = entry or exit: idle cycle after A_BIST_EN rose
bist-fault-entry-idle bist-fault-entry-idle-w64: FAULT_ASSERTION = rtl/bist_collar.sv

bist-fault-bank-idle bist-fault-bank-idle-w64: FAULT_PATCH = bank_read_idle_missing
bist-fault-bank-idle bist-fault-bank-idle-w64: FAULT_CAUGHT = bank accessed in the cycle after a read (macro 0)
bist-fault-bank-idle bist-fault-bank-idle-w64: FAULT_ASSERTION = rtl/sram_port.sv

bist-fault-read-register-cleared bist-fault-read-register-cleared-w64: FAULT_PATCH = read_register_cleared
bist-fault-read-register-cleared bist-fault-read-register-cleared-w64: FAULT_CAUGHT = read register after the test of macro 0: 0000, aaaa expected

.PHONY: $(BIST_FAULTS)

$(BIST_FAULTS):
	@test -n "$(PDK_ROOT)" || { echo "unit-tests-bad: cannot run: PDK_ROOT is not set"; exit 1; }
	@fault=$(UNIT_BAD)/$@; rm -rf $$fault; mkdir -p $$fault; cp -r rtl $$fault/rtl; \
	name="$$(sed -n '1s/^deliberate test bug: //p' tests/faults/$(FAULT_PATCH).patch)"; \
	test -n "$$name" || { echo "unit-tests-bad: tests/faults/$(FAULT_PATCH).patch has no title line: FAIL"; exit 1; }; \
	patch -s -p1 -d $$fault < tests/faults/$(FAULT_PATCH).patch \
	  || { echo "unit-tests-bad: tests/faults/$(FAULT_PATCH).patch does not apply: FAIL"; exit 1; }; \
	changed=$$(diff -r rtl $$fault/rtl | grep -c '^>'); \
	test "$$changed" -ge 1 || { echo "unit-tests-bad: tests/faults/$(FAULT_PATCH).patch changed nothing: FAIL"; exit 1; }; \
	{ test -z "$(FAULT_DEFINE)" || echo "$(FAULT_DEFINE)"; \
	  sed -e "s|^rtl/|$$fault/rtl/|" -e 's|\$$PDK_ROOT|$(PDK_ROOT)|g' tests/unit/memory_bist.f; } > $$fault/memory_bist.f; \
	$(UNIT_SIMULATE) $$fault/memory_bist.f memory_bist_tb $$fault/memory_bist.log $(UNIT_TIMEOUT); status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$(FAULT_CAUGHT)" $$fault/memory_bist.log && grep -q "memory_bist: FAIL" $$fault/memory_bist.log \
	    && { test -z "$(FAULT_ASSERTION)" || grep -q "$$fault/$(FAULT_ASSERTION):[0-9]*: \[ProcAssertFail\]" $$fault/memory_bist.log; }; then \
	  echo "unit-tests-bad: $(FAULT_RUN) with $$name failed as it must:"; \
	  grep -m1 -F "$(FAULT_CAUGHT)" $$fault/memory_bist.log; \
	  test -z "$(FAULT_ASSERTION)" || grep -m1 "$$fault/$(FAULT_ASSERTION):[0-9]*: \[ProcAssertFail\]" $$fault/memory_bist.log; \
	  grep -m1 "memory_bist: FAIL" $$fault/memory_bist.log; \
	else \
	  echo "unit-tests-bad: $(FAULT_RUN) with $$name was not caught (exit status $$status), see $$fault/memory_bist.log: FAIL"; \
	  exit 1; \
	fi

$(BIST_FAULTS): FAULT_BENCH = memory_bist

# Read flags of the port, each inverted by a patch of tests/faults as the
# mutant draws of sign-off left them in a bank's port. The bank's bench on the
# SRAM model that holds no word must fail on a word of read_data, which shows
# that the model's data check finds the fault, whatever the checks of the
# flags by name report beside it.
port-fault-read-flag: FAULT_PATCH = port_read_flag_inverted
port-fault-read-wait: FAULT_PATCH = port_read_wait_inverted
PORT_FAULT_RUN = sram_port_bank_volatile
PORT_FAULT_CAUGHT = sram_port: read_data [0-9a-fx]*, [0-9a-f]* expected

.PHONY: $(PORT_FAULTS)

$(PORT_FAULTS):
	@test -n "$(PDK_ROOT)" || { echo "unit-tests-bad: cannot run: PDK_ROOT is not set"; exit 1; }
	@fault=$(UNIT_BAD)/$@; rm -rf $$fault; mkdir -p $$fault; cp -r rtl $$fault/rtl; \
	name="$$(sed -n '1s/^deliberate test bug: //p' tests/faults/$(FAULT_PATCH).patch)"; \
	test -n "$$name" || { echo "unit-tests-bad: tests/faults/$(FAULT_PATCH).patch has no title line: FAIL"; exit 1; }; \
	patch -s -p1 -d $$fault < tests/faults/$(FAULT_PATCH).patch \
	  || { echo "unit-tests-bad: tests/faults/$(FAULT_PATCH).patch does not apply: FAIL"; exit 1; }; \
	changed=$$(diff -r rtl $$fault/rtl | grep -c '^>'); \
	test "$$changed" -ge 1 || { echo "unit-tests-bad: tests/faults/$(FAULT_PATCH).patch changed nothing: FAIL"; exit 1; }; \
	sed -e "s|^rtl/|$$fault/rtl/|" -e 's|\$$PDK_ROOT|$(PDK_ROOT)|g' tests/unit/$(PORT_FAULT_RUN).f > $$fault/$(PORT_FAULT_RUN).f; \
	grep -qx "$$fault/rtl/sram_port.sv" $$fault/$(PORT_FAULT_RUN).f || { echo "unit-tests-bad: file list names no patched port: FAIL"; exit 1; }; \
	$(UNIT_SIMULATE) $$fault/$(PORT_FAULT_RUN).f sram_port_tb $$fault/$(PORT_FAULT_RUN).log $(UNIT_TIMEOUT); status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$(PORT_FAULT_CAUGHT)" $$fault/$(PORT_FAULT_RUN).log \
	    && grep -q "sram_port: FAIL" $$fault/$(PORT_FAULT_RUN).log; then \
	  echo "unit-tests-bad: $(PORT_FAULT_RUN) with $$name failed as it must:"; \
	  grep -m1 "$(PORT_FAULT_CAUGHT)" $$fault/$(PORT_FAULT_RUN).log; grep -m1 "sram_port: FAIL" $$fault/$(PORT_FAULT_RUN).log; \
	else \
	  echo "unit-tests-bad: $(PORT_FAULT_RUN) with $$name was not caught (exit status $$status), see $$fault/$(PORT_FAULT_RUN).log: FAIL"; \
	  exit 1; \
	fi

# The waveform store's bank accesses and two-cycle reads at the macro pins,
# proven for any trigger that writes at most every second cycle and a memory
# test started at any time, with the macros replaced by a free model.
FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT ?= 600

.PHONY: formal-tests formal-tests-bad

# Each build's proof and covers run as two tasks of one file, the 64-window
# build's with the suffix _w64.
formal-tests:
	@mkdir -p $(FORMAL_BUILD); failed=0; \
	for run in waveform_store waveform_store_w64; do \
	  suffix=$${run#waveform_store}; \
	  timeout $(FORMAL_TIMEOUT) sby -f tests/formal/waveform_store.sby --prefix $(FORMAL_BUILD)/waveform_store \
	    prove$$suffix cover$$suffix > $(FORMAL_BUILD)/$$run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ -f $(FORMAL_BUILD)/waveform_store_prove$$suffix/PASS ] \
	      && [ -f $(FORMAL_BUILD)/waveform_store_cover$$suffix/PASS ]; then \
	    covers=$$(grep -c "reached cover statement" $(FORMAL_BUILD)/waveform_store_cover$$suffix/PASS); \
	    echo "formal-tests: $$run proven by k-induction, $$covers covers reached: pass"; \
	  else \
	    failed=1; \
	    grep -h "DONE\|failed assertion\|unreached\|ERROR" $(FORMAL_BUILD)/$$run.log | head -20; \
	    echo "formal-tests: $$run not proven (exit status $$status), see $(FORMAL_BUILD)/$$run.log: FAIL"; \
	  fi; \
	done; \
	test $$failed -eq 0

# The same proof on faults of the unit tests above, in both builds, must fail
# on the named assertion of the proof, not on an assertion of the RTL.
FORMAL_FAULTS = $(addprefix formal-fault-,early-load back-to-back held-write early-load-w64 back-to-back-w64 held-write-w64)

formal-fault-early-load formal-fault-early-load-w64: FAULT_FILE = sram_port.sv
formal-fault-early-load formal-fault-early-load-w64: FAULT_EDIT = $(EARLY_LOAD_EDIT)
formal-fault-early-load formal-fault-early-load-w64: FAULT_NAME = the read-data register loading at the first edge after the read
formal-fault-early-load formal-fault-early-load-w64: FAULT_ASSERTION = load_only_after_read

formal-fault-back-to-back formal-fault-back-to-back-w64: FAULT_FILE = waveform_store.sv
formal-fault-back-to-back formal-fault-back-to-back-w64: FAULT_EDIT = $(BACK_TO_BACK_EDIT)
formal-fault-back-to-back formal-fault-back-to-back-w64: FAULT_NAME = grants in consecutive cycles
formal-fault-back-to-back formal-fault-back-to-back-w64: FAULT_ASSERTION = access_after_read

formal-fault-held-write formal-fault-held-write-w64: FAULT_FILE = waveform_store.sv
formal-fault-held-write formal-fault-held-write-w64: FAULT_EDIT = $(HELD_WRITE_EDIT)
formal-fault-held-write formal-fault-held-write-w64: FAULT_NAME = a write in the cycle after a grant sent straight to its bank
formal-fault-held-write formal-fault-held-write-w64: FAULT_ASSERTION = access_after_read

$(FORMAL_FAULTS): FAULT_BENCH = waveform_store

.PHONY: $(FORMAL_FAULTS)

# The memory test's bank write in the cycle after its read, from its patch.
# The base case cannot reach a test read within its depth, because the March
# writes every word first, so the fault must leave the induction failing on
# access_after_read or fail the base case on it.
FORMAL_PATCH_FAULTS = formal-fault-bank-idle formal-fault-bank-idle-w64

formal-fault-bank-idle formal-fault-bank-idle-w64: FAULT_PATCH = bank_read_idle_missing
formal-fault-bank-idle formal-fault-bank-idle-w64: FAULT_ASSERTION = access_after_read
$(FORMAL_PATCH_FAULTS): FAULT_BENCH = waveform_store

.PHONY: $(FORMAL_PATCH_FAULTS)

$(FORMAL_PATCH_FAULTS):
	@fault=$(FORMAL_BUILD)/bad/$(@:formal-fault-%=%); rm -rf $$fault; mkdir -p $$fault; cp -r rtl $$fault/rtl; \
	name="$$(sed -n '1s/^deliberate test bug: //p' tests/faults/$(FAULT_PATCH).patch)"; \
	test -n "$$name" || { echo "formal-tests-bad: tests/faults/$(FAULT_PATCH).patch has no title line: FAIL"; exit 1; }; \
	patch -s -p1 -d $$fault < tests/faults/$(FAULT_PATCH).patch \
	  || { echo "formal-tests-bad: tests/faults/$(FAULT_PATCH).patch does not apply: FAIL"; exit 1; }; \
	sed "s|^rtl/|$$fault/rtl/|" tests/formal/waveform_store.sby > $$fault/waveform_store.sby; \
	patched=$$(grep -c "^$$fault/rtl/" $$fault/waveform_store.sby); \
	test "$$patched" -ge 1 || { echo "formal-tests-bad: proof names no patched file: FAIL"; exit 1; }; \
	line=$$(grep -n "$(FAULT_ASSERTION): assert" tests/formal/waveform_store_formal.sv | cut -d: -f1); \
	test -n "$$line" || { echo "formal-tests-bad: the proof has no assertion $(FAULT_ASSERTION): FAIL"; exit 1; }; \
	timeout $(FORMAL_TIMEOUT) sby -f $$fault/waveform_store.sby $(FORMAL_TASK) --prefix $$fault/waveform_store > $$fault/waveform_store.log 2>&1; status=$$?; \
	if { [ $$status -eq 2 ] && grep -q "DONE (FAIL" $$fault/waveform_store.log; } \
	    || { [ $$status -eq 4 ] && grep -q "returned pass for basecase" $$fault/waveform_store.log \
	         && grep -q "returned FAIL for induction" $$fault/waveform_store.log; }; then \
	  if grep -q "failed assertion .* at waveform_store_formal.sv:$$line\." $$fault/waveform_store.log; then \
	    if [ $$status -eq 2 ]; then outcome="failed as it must, on $(FAULT_ASSERTION)"; \
	    else outcome="left the proof open as it must, its induction failing on $(FAULT_ASSERTION)"; fi; \
	    echo "formal-tests-bad: $(FAULT_RUN) with $$name $$outcome:"; \
	    grep -m1 "failed assertion .* at waveform_store_formal.sv:$$line\." $$fault/waveform_store.log | sed 's/^SBY *[0-9:]* //'; \
	    exit 0; \
	  fi; \
	fi; \
	echo "formal-tests-bad: $(FAULT_RUN) with $$name was not caught by $(FAULT_ASSERTION) (exit status $$status), see $$fault/waveform_store.log: FAIL"; \
	grep -h "failed assertion" $$fault/waveform_store.log | head -5; \
	exit 1

formal-tests-bad: $(FORMAL_FAULTS) $(FORMAL_PATCH_FAULTS)
	@echo "formal-tests-bad: pass"

$(FORMAL_FAULTS):
	@fault=$(FORMAL_BUILD)/bad/$(@:formal-fault-%=%); mkdir -p $$fault; \
	sed "$$FAULT_EDIT" rtl/$(FAULT_FILE) > $$fault/$(FAULT_FILE); \
	changed=$$(diff rtl/$(FAULT_FILE) $$fault/$(FAULT_FILE) | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "formal-tests-bad: $(FAULT_NAME) could not be planted ($$changed lines changed): FAIL"; exit 1; }; \
	sed "s|^rtl/$(FAULT_FILE)$$|$$fault/$(FAULT_FILE)|" tests/formal/waveform_store.sby > $$fault/waveform_store.sby; \
	grep -qx "$$fault/$(FAULT_FILE)" $$fault/waveform_store.sby || { echo "formal-tests-bad: proof names no patched $(FAULT_FILE): FAIL"; exit 1; }; \
	line=$$(grep -n "$(FAULT_ASSERTION): assert" tests/formal/waveform_store_formal.sv | cut -d: -f1); \
	test -n "$$line" || { echo "formal-tests-bad: the proof has no assertion $(FAULT_ASSERTION): FAIL"; exit 1; }; \
	timeout $(FORMAL_TIMEOUT) sby -f $$fault/waveform_store.sby $(FORMAL_TASK) --prefix $$fault/waveform_store > $$fault/waveform_store.log 2>&1; status=$$?; \
	if [ $$status -eq 2 ] && grep -q "DONE (FAIL" $$fault/waveform_store.log \
	    && grep -q "failed assertion .* at waveform_store_formal.sv:$$line\." $$fault/waveform_store.log; then \
	  echo "formal-tests-bad: $(FAULT_RUN) with $(FAULT_NAME) failed as it must, on $(FAULT_ASSERTION):"; \
	  grep -m1 "failed assertion .* at waveform_store_formal.sv:$$line\." $$fault/waveform_store.log | sed 's/^SBY *[0-9:]* //'; \
	else \
	  echo "formal-tests-bad: $(FAULT_RUN) with $(FAULT_NAME) was not caught by $(FAULT_ASSERTION) (exit status $$status), see $$fault/waveform_store.log: FAIL"; \
	  grep -h "failed assertion" $$fault/waveform_store.log | head -5; \
	  exit 1; \
	fi
