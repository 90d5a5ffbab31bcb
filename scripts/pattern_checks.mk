# Checks of the scan pattern set on each product's final netlist

PATTERN_SET_DIR = build/patterns$(if $(VARIANT),_$(VARIANT))
PATTERN_STIL ?= $(PATTERN_SET_DIR)/$(CHECKS_TOP).stil
PATTERN_FAULTS ?= $(PATTERN_SET_DIR)/faults.txt
PATTERN_CHECKS_DIR ?= $(CHECKS_DIR)/patterns
PATTERN_SERIAL_COUNT ?= 3
PATTERN_MULTI_SERIAL_COUNT ?= 3
PATTERN_FAULT_SAMPLE ?= 200
PATTERN_FAULT_SEED ?= 5101
PATTERN_MULTI_SAMPLE ?= 100
PATTERN_MULTI_SEED ?= 5103
PATTERN_POSSIBLE_CLAIM ?= 20
PATTERN_PROOF_COUNT ?= 20
PATTERN_PROOF_SEED ?= 5102
PATTERN_SCAN_ENABLE_COUNT ?= 20
PATTERN_SCAN_ENABLE_SEED ?= 5104
PATTERN_PROOF_LIBS = $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(foreach m,$(CHECKS_SRAMS),$(CHECKS_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
PATTERN_ARGS = --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --top $(CHECKS_TOP) --models $(CHECKS_MODELS)

CHECK_TARGETS += check-pattern-redundant-scan-enable
BAD_TARGETS += check-patterns-rule check-pattern-faults-possible check-pattern-redundant-scan-enable

.PHONY: pattern-sdf check-patterns check-pattern-faults check-pattern-redundant check-patterns-sdf pattern-check-tests \
        check-patterns-bad check-patterns-timing-bad check-pattern-faults-bad check-pattern-redundant-bad \
        check-patterns-sdf-bad check-pattern-redundant-scan-enable check-patterns-rule-bad \
        check-pattern-faults-possible-bad check-pattern-redundant-scan-enable-bad

# The layout's files are read as they are, never made from here: their own rules would rebuild the layout.
define need_patterns
@test -f $(SCAN_NETLIST) -a -f $(SCAN_CHAINS) || \
  { echo "$(1): cannot run: no final netlist $(SCAN_NETLIST) or chain list $(SCAN_CHAINS): FAIL"; exit 1; }
@test -f $(PATTERN_STIL) -a -f $(PATTERN_FAULTS) || \
  { echo "$(1): cannot run: no $(PATTERN_STIL) or $(PATTERN_FAULTS) (make$(if $(VARIANT), VARIANT=$(VARIANT)) patterns): FAIL"; exit 1; }
endef

# Chain test and the first patterns shifted at the pads, the first multi-pulse patterns with the
# patterns on either side shifted after test_setup, then every pattern loaded into the cells
check-patterns:
	$(call need_patterns,scan patterns)
	$(CHECKS_PYTHON) scripts/check_patterns.py $(PATTERN_ARGS) --stil $(PATTERN_STIL) --mode both \
	  --patterns $(PATTERN_SERIAL_COUNT) --multi-patterns $(PATTERN_MULTI_SERIAL_COUNT) --work $(PATTERN_CHECKS_DIR)/run

PATTERN_FAULT_ARGS = $(PATTERN_ARGS) --stil $(PATTERN_STIL) --faults $(PATTERN_FAULTS) --sample $(PATTERN_FAULT_SAMPLE) \
  --seed $(PATTERN_FAULT_SEED) --multi-sample $(PATTERN_MULTI_SAMPLE) --multi-seed $(PATTERN_MULTI_SEED)

check-pattern-faults:
	$(call need_patterns,planted faults)
	$(CHECKS_PYTHON) scripts/check_pattern_faults.py $(PATTERN_FAULT_ARGS) --work $(PATTERN_CHECKS_DIR)/faults

check-pattern-redundant:
	$(call need_patterns,redundancy proofs)
	tools/prove_redundant.sh $(SCAN_NETLIST) $(PATTERN_FAULTS) $(PATTERN_CHECKS_DIR)/redundant $(CHECKS_TOP) \
	  "$(PATTERN_PROOF_LIBS)" --count $(PATTERN_PROOF_COUNT) --seed $(PATTERN_PROOF_SEED)

# The scan-enable faults of cells whose data and scan data are one net, with scan_en free
check-pattern-redundant-scan-enable:
	$(call need_patterns,redundancy proofs)
	tools/prove_redundant.sh $(SCAN_NETLIST) $(PATTERN_FAULTS) $(PATTERN_CHECKS_DIR)/redundant_scan_enable $(CHECKS_TOP) \
	  "$(PATTERN_PROOF_LIBS)" --scan-enable --count $(PATTERN_SCAN_ENABLE_COUNT) --seed $(PATTERN_SCAN_ENABLE_SEED)

# The serial check with the layout's delays at the slow and the fast corner, from the final
# layout and the extraction of make final-timing
PATTERN_SDF_DIR = $(PATTERN_CHECKS_DIR)/sdf
PATTERN_SPEF_slow = $(CHECKS_FLOW)/final_timing/slow_1p08V_125C.spef
PATTERN_SPEF_fast = $(CHECKS_FLOW)/final_timing/fast_1p32V_m40C.spef
PATTERN_LIBS_slow = $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(CHECKS_SRAMS),$(CHECKS_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
PATTERN_LIBS_fast = $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach m,$(CHECKS_SRAMS),$(CHECKS_KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

define write_sdf
LEF_FILES="$(CHECKS_LEFS)" LIB_FILES="$(PATTERN_LIBS_$(1))" DEF_FILE=$(FINAL_DEF) SPEF_FILE=$(PATTERN_SPEF_$(1)) \
  SDC_FILE=constraints/shift.sdc SDF_FILE=$(PATTERN_SDF_DIR)/$(CHECKS_TOP)_$(1).sdf \
  $(CHECKS_OPENROAD) -exit -no_init -threads 1 scripts/write_sdf.tcl > $(PATTERN_SDF_DIR)/$(1).log 2>&1
endef

pattern-sdf:
	@test -n "$(FINAL_DEF)" -a -f $(PATTERN_SPEF_slow) -a -f $(PATTERN_SPEF_fast) || \
	  { echo "scan patterns with delays: cannot run: no final DEF or no extraction in $(CHECKS_FLOW)/final_timing: FAIL"; exit 1; }
	@rm -rf $(PATTERN_SDF_DIR) && mkdir -p $(PATTERN_SDF_DIR)
	@{ $(call write_sdf,slow) & } ; $(call write_sdf,fast); fast=$$?; wait $$!; slow=$$?; \
	  test $$slow -eq 0 -a $$fast -eq 0 -a -s $(PATTERN_SDF_DIR)/$(CHECKS_TOP)_slow.sdf -a -s $(PATTERN_SDF_DIR)/$(CHECKS_TOP)_fast.sdf || \
	  { echo "scan patterns with delays: cannot run: no SDF written, see $(PATTERN_SDF_DIR)/*.log: FAIL"; exit 1; }

check-patterns-sdf: pattern-sdf
	$(call need_patterns,scan patterns with delays)
	@status=0; \
	for corner in slow fast; do \
	  $(CHECKS_PYTHON) scripts/check_patterns.py $(PATTERN_ARGS) --stil $(PATTERN_STIL) --mode serial \
	    --patterns $(PATTERN_SERIAL_COUNT) --sdf $(PATTERN_SDF_DIR)/$(CHECKS_TOP)_$$corner.sdf $$corner \
	    --label "scan patterns, $$corner delays" --work $(PATTERN_CHECKS_DIR)/sdf_$$corner || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "scan patterns with delays: both corners: pass"; \
	else echo "scan patterns with delays: a corner failed or did not run: FAIL"; exit 1; fi

# Bad inputs: an expected bit turned over, release 5.0's tester timing, an undetectable fault
# listed as detected, a detected fault listed as redundant, link_data[0]'s pad slowed to 36 ns,
# and those of the multi-pulse patterns and the scan-enable proofs below
check-patterns-sdf-bad: pattern-sdf
	$(call need_patterns,scan patterns with delays)
	mkdir -p $(PATTERN_CHECKS_DIR)/bad
	$(CHECKS_PYTHON) tests/cases/patterns/slow_pad_sdf.py $(PATTERN_SDF_DIR)/$(CHECKS_TOP)_slow.sdf \
	  $(PATTERN_CHECKS_DIR)/bad/slow_pad.sdf pad_link_data_0.u_cell 36
	$(CHECKS_PYTHON) scripts/check_patterns.py $(PATTERN_ARGS) --stil $(PATTERN_STIL) --mode serial --patterns 1 \
	  --sdf $(PATTERN_CHECKS_DIR)/bad/slow_pad.sdf slow --label "scan patterns, link_data[0] pad at 36 ns" \
	  --work $(PATTERN_CHECKS_DIR)/bad/slow_pad

check-patterns-bad:
	$(call need_patterns,scan patterns)
	$(CHECKS_PYTHON) scripts/check_patterns.py $(PATTERN_ARGS) --stil $(PATTERN_STIL) --mode both --flip \
	  --patterns $(PATTERN_SERIAL_COUNT) --label "scan patterns, one expected bit turned over" \
	  --work $(PATTERN_CHECKS_DIR)/bad/flipped

check-patterns-timing-bad:
	$(call need_patterns,scan patterns)
	$(CHECKS_PYTHON) scripts/check_patterns.py $(PATTERN_ARGS) --stil $(PATTERN_STIL) --mode serial --timing old \
	  --patterns $(PATTERN_SERIAL_COUNT) --label "scan patterns, release 5.0 timing" \
	  --work $(PATTERN_CHECKS_DIR)/bad/old_timing

check-pattern-faults-bad:
	$(call need_patterns,planted faults)
	$(CHECKS_PYTHON) scripts/check_pattern_faults.py $(PATTERN_FAULT_ARGS) --false-claim \
	  --label "planted faults, false claim" --work $(PATTERN_CHECKS_DIR)/bad/faults

# PT faults claimed as detected by their multi-pulse pattern
check-pattern-faults-possible-bad:
	$(call need_patterns,planted faults)
	$(CHECKS_PYTHON) scripts/check_pattern_faults.py $(PATTERN_FAULT_ARGS) --possible-claim $(PATTERN_POSSIBLE_CLAIM) \
	  --label "planted faults, PT claimed as DS" --work $(PATTERN_CHECKS_DIR)/bad/faults_possible

# Every collar's bist_enable loaded with 1 in each multi-pulse pattern
check-patterns-rule-bad:
	$(call need_patterns,scan patterns)
	$(CHECKS_PYTHON) scripts/check_patterns.py $(PATTERN_ARGS) --stil $(PATTERN_STIL) --mode direct --bist-enable-one cell \
	  --label "scan patterns, bist_enable loaded with 1" --work $(PATTERN_CHECKS_DIR)/bad/bist_enable

# A detected scan-enable fault of a cell whose data and scan data differ, claimed redundant
check-pattern-redundant-scan-enable-bad:
	$(call need_patterns,redundancy proofs)
	PROOF_BUDGET_S=600 tools/prove_redundant.sh $(SCAN_NETLIST) $(PATTERN_FAULTS) $(PATTERN_CHECKS_DIR)/bad/redundant_scan_enable \
	  $(CHECKS_TOP) "$(PATTERN_PROOF_LIBS)" --scan-enable --count 0 --false-redundant

check-pattern-redundant-bad:
	$(call need_patterns,redundancy proofs)
	PROOF_BUDGET_S=600 tools/prove_redundant.sh $(SCAN_NETLIST) $(PATTERN_FAULTS) $(PATTERN_CHECKS_DIR)/bad/redundant \
	  $(CHECKS_TOP) "$(PATTERN_PROOF_LIBS)" --count 0 --false-redundant

# The checks and their bad inputs on the small stitched chip of tests/cases/patterns, without a layout
PATTERN_CASE_DIR ?= build/pattern_check_tests
PATTERN_CASE_SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
PATTERN_CASE_MODELS = $(CHECKS_KIT)/sg13g2_sram/verilog/$(PATTERN_CASE_SRAM).v \
                      $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PATTERN_CASE_LIB = $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(CHECKS_KIT)/sg13g2_sram/lib/$(PATTERN_CASE_SRAM)_slow_1p08V_125C.lib

pattern-check-tests:
	@rm -rf $(PATTERN_CASE_DIR) && mkdir -p $(PATTERN_CASE_DIR)
	@$(CHECKS_PYTHON) tests/cases/patterns/pattern_case.py $(PATTERN_CASE_DIR)/good good && \
	  $(CHECKS_PYTHON) tests/cases/patterns/pattern_case.py $(PATTERN_CASE_DIR)/wrong_redundant wrong_redundant && \
	  $(CHECKS_PYTHON) tests/cases/patterns/pattern_case.py $(PATTERN_CASE_DIR)/optimistic_sram optimistic_sram || \
	  { echo "pattern check tests: cannot run: the case was not written: FAIL"; exit 1; }
	@case=$(PATTERN_CASE_DIR)/good; \
	args="--netlist $$case/unfolder_chip.v --chains $$case/chains.txt --stil $$case/unfolder_chip.stil --models $(PATTERN_CASE_MODELS)"; \
	run() { want=$$1; name=$$2; shift 2; log=$(PATTERN_CASE_DIR)/$$name.log; \
	  "$$@" > $$log 2>&1; status=$$?; verdict=$$(tail -1 $$log); \
	  if [ $$want = pass ] && [ $$status -eq 0 ] && echo "$$verdict" | grep -q ': pass$$'; then result=ok; \
	  elif [ $$want = fail ] && [ $$status -ne 0 ] && echo "$$verdict" | grep -q ': FAIL$$' && \
	    ! grep -q 'cannot run' $$log; then result=ok; \
	  else result=MISSED; fi; \
	  printf '%-28s%-6s%-8s%s\n' $$name $$want $$result "$$verdict"; [ $$result = ok ]; }; \
	missed=0; \
	run pass patterns $(CHECKS_PYTHON) scripts/check_patterns.py $$args --patterns 12 --multi-patterns 6 --work $(PATTERN_CASE_DIR)/patterns || missed=1; \
	run fail patterns-flipped $(CHECKS_PYTHON) scripts/check_patterns.py $$args --flip --work $(PATTERN_CASE_DIR)/flipped || missed=1; \
	run fail patterns-old-timing $(CHECKS_PYTHON) scripts/check_patterns.py $$args --mode serial --timing old \
	  --work $(PATTERN_CASE_DIR)/old_timing || missed=1; \
	run fail patterns-bist-enable $(CHECKS_PYTHON) scripts/check_patterns.py $$args --bist-enable-one cell \
	  --work $(PATTERN_CASE_DIR)/bist_enable || missed=1; \
	grep -q 'A_BIST_EN rule broken in [1-9][0-9]* multi-pulse patterns' $(PATTERN_CASE_DIR)/patterns-bist-enable.log || \
	  { echo "patterns-bist-enable: failed without a break of the A_BIST_EN rule"; missed=1; }; \
	run fail patterns-optimistic-sram $(CHECKS_PYTHON) scripts/check_patterns.py $$args --multi-patterns 6 \
	  --stil $(PATTERN_CASE_DIR)/optimistic_sram/unfolder_chip.stil --work $(PATTERN_CASE_DIR)/optimistic_sram_run || missed=1; \
	run pass faults $(CHECKS_PYTHON) scripts/check_pattern_faults.py $$args --faults $$case/faults.txt \
	  --work $(PATTERN_CASE_DIR)/faults || missed=1; \
	run fail faults-false-claim $(CHECKS_PYTHON) scripts/check_pattern_faults.py $$args --faults $$case/faults.txt \
	  --false-claim --work $(PATTERN_CASE_DIR)/faults_claim || missed=1; \
	run fail faults-possible-claim $(CHECKS_PYTHON) scripts/check_pattern_faults.py $$args --faults $$case/faults.txt \
	  --possible-claim 20 --work $(PATTERN_CASE_DIR)/faults_possible || missed=1; \
	run pass redundant tools/prove_redundant.sh $$case/unfolder_chip.v $$case/faults.txt $(PATTERN_CASE_DIR)/redundant \
	  unfolder_chip "$(PATTERN_CASE_LIB)" || missed=1; \
	run fail redundant-wrong tools/prove_redundant.sh $$case/unfolder_chip.v $(PATTERN_CASE_DIR)/wrong_redundant/faults.txt \
	  $(PATTERN_CASE_DIR)/redundant_wrong unfolder_chip "$(PATTERN_CASE_LIB)" || missed=1; \
	run pass redundant-scan-enable tools/prove_redundant.sh $$case/unfolder_chip.v $$case/faults.txt \
	  $(PATTERN_CASE_DIR)/redundant_scan_enable unfolder_chip "$(PATTERN_CASE_LIB)" --scan-enable || missed=1; \
	run fail redundant-scan-enable-wrong tools/prove_redundant.sh $$case/unfolder_chip.v $$case/faults.txt \
	  $(PATTERN_CASE_DIR)/redundant_scan_enable_wrong unfolder_chip "$(PATTERN_CASE_LIB)" --scan-enable --count 0 \
	  --false-redundant || missed=1; \
	if [ $$missed -eq 0 ]; then echo "pattern check tests: every case as expected: pass"; \
	else echo "pattern check tests: a case did not give its verdict: FAIL"; exit 1; fi
