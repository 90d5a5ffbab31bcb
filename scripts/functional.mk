# Functional production test of each product's final netlist: the STIL file and its checks

FUNCTIONAL_DIR ?= build/functional$(if $(VARIANT),_$(VARIANT))
FUNCTIONAL_RUN ?= tests/cases/functional/run$(if $(VARIANT),_$(VARIANT)).txt
FUNCTIONAL_STIL = $(FUNCTIONAL_DIR)/$(CHECKS_TOP)_functional.stil
FUNCTIONAL_CHECKS_DIR ?= $(FUNCTIONAL_DIR)/checks

# With the layout's delays the outputs move from 12.4 ns (fast) to 27.9 ns (slow) into a period, so a strobe
# at 36 ns keeps 8 ns from the slow corner's last change and 16 ns from the next period's first one.
FUNCTIONAL_STROBE ?= 36

FUNCTIONAL_SDF_DIR ?= $(PATTERN_SDF_DIR)
FUNCTIONAL_GRADED ?= build/grading$(if $(VARIANT),_$(VARIANT))/graded.txt
FUNCTIONAL_FAULT_SAMPLE ?= 120
FUNCTIONAL_FAULT_SEED ?= 5201
FUNCTIONAL_FAULT_BEYOND ?= 4
FUNCTIONAL_JOBS ?= 8
FUNCTIONAL_ARGS = --netlist $(SCAN_NETLIST) --top $(CHECKS_TOP) --models $(CHECKS_MODELS)

.PHONY: functional handoff-functional check-functional check-functional-sdf check-functional-timing check-functional-faults \
        check-functional-bad check-functional-timing-bad check-functional-faults-bad

define need_functional
@test -f $(SCAN_NETLIST) || { echo "$(1): cannot run: no final netlist $(SCAN_NETLIST): FAIL"; exit 1; }
@test -f $(FUNCTIONAL_STIL) || \
  { echo "$(1): cannot run: no $(FUNCTIONAL_STIL) (make$(if $(VARIANT), VARIANT=$(VARIANT)) functional): FAIL"; exit 1; }
endef

# The STIL file with the expected outputs of the four-state simulation, and its report
functional:
	@test -f $(SCAN_NETLIST) || { echo "functional test: cannot run: no final netlist $(SCAN_NETLIST): FAIL"; exit 1; }
	$(CHECKS_PYTHON) scripts/functional_test.py $(FUNCTIONAL_ARGS) --run $(FUNCTIONAL_RUN) \
	  --strobe $(FUNCTIONAL_STROBE) --out $(FUNCTIONAL_DIR)

check-functional:
	$(call need_functional,functional test)
	$(CHECKS_PYTHON) scripts/check_functional.py pads $(FUNCTIONAL_ARGS) --stil $(FUNCTIONAL_STIL) \
	  --work $(FUNCTIONAL_CHECKS_DIR)/pads

# With the layout's delays from make pattern-sdf, at both corners
check-functional-sdf:
	$(call need_functional,functional test with delays)
	@test -f $(FUNCTIONAL_SDF_DIR)/$(CHECKS_TOP)_slow.sdf -a -f $(FUNCTIONAL_SDF_DIR)/$(CHECKS_TOP)_fast.sdf || \
	  { echo "functional test with delays: cannot run: no SDF in $(FUNCTIONAL_SDF_DIR) (make pattern-sdf): FAIL"; exit 1; }
	@status=0; \
	for corner in slow fast; do \
	  $(CHECKS_PYTHON) scripts/check_functional.py pads $(FUNCTIONAL_ARGS) --stil $(FUNCTIONAL_STIL) \
	    --sdf $(FUNCTIONAL_SDF_DIR)/$(CHECKS_TOP)_$$corner.sdf $$corner --label "functional test, $$corner delays" \
	    --work $(FUNCTIONAL_CHECKS_DIR)/sdf_$$corner || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "functional test with delays: both corners: pass"; \
	else echo "functional test with delays: a corner failed or did not run: FAIL"; exit 1; fi

check-functional-timing:
	$(call need_functional,functional test timing)
	$(CHECKS_PYTHON) scripts/check_functional.py timing --stil $(FUNCTIONAL_STIL) --label "functional test timing"

check-functional-faults:
	$(call need_functional,functional test faults)
	$(CHECKS_PYTHON) scripts/check_functional.py faults $(FUNCTIONAL_ARGS) --stil $(FUNCTIONAL_STIL) \
	  --graded $(FUNCTIONAL_GRADED) --sample $(FUNCTIONAL_FAULT_SAMPLE) --seed $(FUNCTIONAL_FAULT_SEED) \
	  --beyond $(FUNCTIONAL_FAULT_BEYOND) --jobs $(FUNCTIONAL_JOBS) --label "functional test faults" \
	  --work $(FUNCTIONAL_CHECKS_DIR)/faults

# Bad inputs: one expected bit turned over, adc_clk's edges moved to 5 ns from the data, an NE fault
# claimed as detected
check-functional-bad:
	$(call need_functional,functional test)
	$(CHECKS_PYTHON) scripts/check_functional.py pads $(FUNCTIONAL_ARGS) --stil $(FUNCTIONAL_STIL) --flip \
	  --label "functional test, one expected bit turned over" --work $(FUNCTIONAL_CHECKS_DIR)/bad/flipped

check-functional-timing-bad:
	$(call need_functional,functional test timing)
	mkdir -p $(FUNCTIONAL_CHECKS_DIR)/bad
	sed "s/\"adc_clk\" { 01 { '10ns' D\/U; } }/\"adc_clk\" { 01 { '5ns' D\/U; } }/" $(FUNCTIONAL_STIL) \
	  > $(FUNCTIONAL_CHECKS_DIR)/bad/adc_clk_5ns.stil
	$(CHECKS_PYTHON) scripts/check_functional.py timing --stil $(FUNCTIONAL_CHECKS_DIR)/bad/adc_clk_5ns.stil \
	  --label "functional test timing, adc_clk at 5 ns"

check-functional-faults-bad:
	$(call need_functional,functional test faults)
	$(CHECKS_PYTHON) scripts/check_functional.py faults $(FUNCTIONAL_ARGS) --stil $(FUNCTIONAL_STIL) \
	  --graded $(FUNCTIONAL_GRADED) --sample 0 --false-claim --jobs $(FUNCTIONAL_JOBS) \
	  --label "functional test faults, NE fault claimed" --work $(FUNCTIONAL_CHECKS_DIR)/bad/faults

# The STIL file and its report beside the other hand-off views, with a checksum
handoff-functional: functional
	mkdir -p $(HANDOFF_DIR)
	cp $(FUNCTIONAL_STIL) $(HANDOFF_DIR)/
	cp $(FUNCTIONAL_DIR)/report.txt $(HANDOFF_DIR)/$(CHECKS_TOP)_functional.txt
	cd $(HANDOFF_DIR) && sha256sum $(CHECKS_TOP)_functional.stil > $(CHECKS_TOP)_functional.stil.sha256 && \
	  cat $(CHECKS_TOP)_functional.stil.sha256
