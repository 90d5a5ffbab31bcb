# Project checks of targets that the sign-off command does not measure (make checks, make checks-bad)

# Each product is checked on its own layout and sign-off runs, with its own SRAMs,
# top and targets: make checks for the 32-window chip in both speed grades, make
# VARIANT=w64 checks for the 64-window derivative at 120 MHz, make checks-all for both.
CHECKS_DIR := build/checks$(if $(VARIANT),_$(VARIANT))
CHECKS_PYTHON ?= python3
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_OPENROAD ?= openroad
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_TOP = $(FLOW_TOP)
CHECKS_SRAMS = $(SRAM_MACROS)
CHECKS_TECH_LEF = $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef
CHECKS_LEFS = $(CHECKS_TECH_LEF) $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECKS_KIT)/sg13g2_io/lef/sg13g2_io.lef \
              $(CHECKS_PLATFORM)/lef/bondpad_70x70.lef $(foreach m,$(CHECKS_SRAMS),$(CHECKS_KIT)/sg13g2_sram/lef/$(m).lef)
CHECKS_MODELS = $(foreach m,$(CHECKS_SRAMS),$(CHECKS_KIT)/sg13g2_sram/verilog/$(m).v) \
                $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Layouts: the floorplan, and the latest stage that the flow has written
CHECKS_FLOW = $(FLOW_BUILD)
CHECKS_RESULTS = $(CHECKS_FLOW)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
FLOORPLAN_DEF ?= $(CHECKS_FLOW)/def/2_floorplan.def
FINAL_DEF ?= $(lastword $(sort $(wildcard $(CHECKS_FLOW)/def/[0-9]_*.def)))
FINAL_GDS ?= $(wildcard $(CHECKS_FLOW)/gds/$(CHECKS_TOP).gds)
SCAN_NETLIST ?= $(or $(wildcard $(CHECKS_RESULTS)/6_final.v),$(CHECKS_DIR)/scan/$(CHECKS_TOP).v)
SCAN_CHAINS ?= $(CHECKS_FLOW)/scan/chains.txt
SIGNOFF_DIR ?= build/signoff
SIGNOFF_RUN_DIR = $(SIGNOFF_DIR)/$(SIGNOFF_RUN)

# The 32-window chip is signed off at 160 MHz and at 120 MHz on one layout, and
# its reports compare the two grades. The derivative has the 120 MHz grade alone.
ifeq ($(VARIANT),)
SIGNOFF_RUN ?= unfolder_chip
SIGNOFF_RUN_120 ?= unfolder_chip-120
SIGNOFF_RUN_DIR_120 = $(SIGNOFF_DIR)/$(SIGNOFF_RUN_120)
CLOCK_GRADES = --func-sdc constraints/func.sdc --func-120-sdc constraints/func_120.sdc
CLOCK_DOC = doc/clock_report.rst
PAD_GRADES = --signoff $(SIGNOFF_RUN_DIR) --signoff-120 $(SIGNOFF_RUN_DIR_120)
PAD_DOC = doc/pad_list.rst
GRADE_CHECKS = check-power-lowrate check-power-lowrate-120 check-grades
else
SIGNOFF_RUN ?= $(CHECKS_TOP)
CLOCK_GRADES = --func-sdc $(FLOW_SDC) --func-120-sdc none --grade "120 MHz"
CLOCK_DOC = doc/clock_report_$(VARIANT).rst
PAD_GRADES = --signoff $(SIGNOFF_RUN_DIR) --grade 120 --func $(FLOW_SDC) --variant $(VARIANT)
PAD_DOC = doc/pad_list_$(VARIANT).rst
GRADE_CHECKS = check-power-lowrate-120
endif
CHECKS_COMMAND = make$(if $(VARIANT), VARIANT=$(VARIANT))

CHECK_TARGETS = check-clock check-hold-area check-utilization check-topmetal2 check-current-density \
                check-clock-slew check-reset-x check-scan-shift check-pad-list check-signal-topmetal2 \
                check-test-mode-equivalence check-test-mode-capture $(GRADE_CHECKS) \
                patterns check-patterns check-pattern-faults check-pattern-redundant check-patterns-sdf \
                functional check-functional check-functional-timing check-functional-sdf grading check-functional-faults
BAD_TARGETS = check-clock check-hold-area check-utilization check-topmetal2 check-current-density \
              check-clock-slew check-reset-x check-scan-shift check-pad-list check-signal-topmetal2 \
              check-test-mode-equivalence check-test-mode-capture \
              check-power-lowrate check-power-lowrate-120 check-grades \
              check-patterns check-patterns-timing check-pattern-faults check-pattern-redundant check-patterns-sdf \
              check-functional check-functional-timing check-functional-faults

.PHONY: checks checks-all checks-bad check-floorplan-moved-bank $(CHECK_TARGETS) $(addsuffix -bad,$(BAD_TARGETS))

# Both products, one after the other; fails if either does
checks-all:
	@status=0; \
	$(MAKE) --no-print-directory VARIANT= checks || status=1; \
	$(MAKE) --no-print-directory VARIANT=w64 checks || status=1; \
	exit $$status

# Every check runs, whatever the others give; the table at the end has each one's verdict.
checks:
	@test -n "$(CHECKS_TOP)" -a -n "$(CHECKS_SRAMS)" || { echo "checks: cannot run: no top or SRAM list for the build"; exit 1; }
	@mkdir -p $(CHECKS_DIR); failed=0; \
	echo "Checks of $(CHECKS_TOP) on $(CHECKS_FLOW) and $(SIGNOFF_RUN_DIR)"; \
	for target in $(CHECK_TARGETS); do \
	  echo "=== $$target"; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target 2>&1 | tee $(CHECKS_DIR)/$$target.log || failed=1; \
	done; \
	echo; echo "Check                          Result"; \
	for target in $(CHECK_TARGETS); do \
	  printf '%-31s%s\n' $$target "$$(grep -E '^[a-zA-Z0-9 -]+: ' $(CHECKS_DIR)/$$target.log | tail -1)"; \
	done; \
	exit $$failed

check-clock:
	@test -n "$(FINAL_DEF)" || { echo "clock report: cannot run: no layout in $(CHECKS_FLOW)/def"; exit 1; }
	$(CHECKS_PYTHON) scripts/clock_report.py --def $(FINAL_DEF) $(CLOCK_GRADES) --shift-sdc constraints/shift.sdc \
	  --top $(CHECKS_TOP) --srams $(CHECKS_SRAMS) --command "$(CHECKS_COMMAND) check-clock" \
	  --signoff-dir $(SIGNOFF_RUN_DIR) --platform-dir $(CHECKS_PLATFORM) --kit-dir $(CHECKS_KIT) \
	  --openroad $(CHECKS_OPENROAD) --jobs 2 --threads 2 --work $(CHECKS_DIR)/clock --doc $(CLOCK_DOC)

check-hold-area:
	@test -n "$(FINAL_DEF)" || { echo "hold area: cannot run: no layout in $(CHECKS_FLOW)/def"; exit 1; }
	$(CHECKS_PYTHON) scripts/check_hold_area.py --def $(FINAL_DEF) --lef $(CHECKS_LEFS)

check-utilization:
	@test -n "$(FINAL_DEF)" || { echo "utilization: cannot run: no layout in $(CHECKS_FLOW)/def"; exit 1; }
	$(CHECKS_PYTHON) scripts/check_utilization.py --start $(FLOORPLAN_DEF) --final $(FINAL_DEF) \
	  --synth $(CHECKS_FLOW)/def/1_synth.def --lef $(CHECKS_LEFS) --target $(CORE_UTILIZATION_START)

# The final GDS where there is one, else the special wires of the latest DEF
check-topmetal2:
	@test -n "$(FINAL_GDS)$(FINAL_DEF)" || { echo "TopMetal2 spacing: cannot run: no layout"; exit 1; }
	$(CHECKS_KLAYOUT_PYTHON) scripts/check_topmetal2.py $(if $(FINAL_GDS),--gds $(FINAL_GDS),--def $(FINAL_DEF)) \
	  --lef $(CHECKS_TECH_LEF)

# The final DEF and the GDS streamed from it
check-signal-topmetal2:
	@test -n "$(FINAL_DEF)" -a -n "$(FINAL_GDS)" || { echo "signal TopMetal2: cannot run: no final DEF and GDS in $(CHECKS_FLOW)"; exit 1; }
	$(CHECKS_KLAYOUT_PYTHON) scripts/check_signal_topmetal2.py --def $(FINAL_DEF) --gds $(FINAL_GDS) --lef $(CHECKS_LEFS)

# The grid analysis of the sign-off run, on the layout that run read
check-current-density:
	@currents="$(wildcard $(SIGNOFF_RUN_DIR)/ir/*.current.csv)"; \
	test -n "$$currents" || { echo "current density: cannot run: no $(SIGNOFF_RUN_DIR)/ir/NET.current.csv"; exit 1; }; \
	$(CHECKS_PYTHON) scripts/check_current_density.py --currents $$currents --def $(FINAL_DEF) --lef $(CHECKS_LEFS)

check-clock-slew:
	$(CHECKS_PYTHON) scripts/check_clock_slew.py $(FLOW_SDC) constraints/shift.sdc

check-reset-x:
	$(CHECKS_PYTHON) scripts/check_reset_x.py --kit $(CHECKS_KIT) --design $(DESIGN_JSON) --work $(CHECKS_DIR)/reset_x

# Without the flow's final netlist, one is written from the latest DEF.
$(CHECKS_DIR)/scan/$(CHECKS_TOP).v: $(FINAL_DEF) scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	LEF_FILES="$(CHECKS_LEFS)" DEF_FILE=$(FINAL_DEF) NETLIST_FILE=$@ \
	  $(CHECKS_OPENROAD) -exit -no_init -threads 1 scripts/write_netlist.tcl > $(CHECKS_DIR)/scan/netlist.log 2>&1

check-scan-shift: $(SCAN_NETLIST)
	$(CHECKS_PYTHON) scripts/check_scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --top $(CHECKS_TOP) --models $(CHECKS_MODELS) --work $(CHECKS_DIR)/scan/run

# Test mode: the layout's netlist against the synthesized one with test_mode high and scan_en low,
# and random loads captured through the chains against the synthesized netlist's next state
TEST_MODE_SYNTH ?= $(CHECKS_FLOW)/synth/$(CHECKS_TOP).v

check-test-mode-equivalence: $(SCAN_NETLIST)
	tools/test_mode_equivalence.sh $(SCAN_NETLIST) $(TEST_MODE_SYNTH) $(CHECKS_DIR)/test_mode/equivalence $(DESIGN_JSON)

check-test-mode-capture: $(SCAN_NETLIST)
	$(CHECKS_PYTHON) scripts/check_test_mode_capture.py --netlist $(SCAN_NETLIST) --reference $(TEST_MODE_SYNTH) \
	  --chains $(SCAN_CHAINS) --top $(CHECKS_TOP) --models $(CHECKS_MODELS) --work $(CHECKS_DIR)/test_mode/capture

# Measured on the final layout with the sign-off run's parasitics, then compared
check-pad-list:
	$(CHECKS_PYTHON) scripts/pad_list.py --measure --check --layout $(CHECKS_FLOW) $(PAD_GRADES) \
	  --top $(CHECKS_TOP) --srams $(CHECKS_SRAMS) --out $(PAD_DOC) && \
	  echo "pad list: $(PAD_DOC) is up to date: pass"

# Writes the pad list from the same measurements, after a layout change
.PHONY: pad-list
pad-list:
	$(CHECKS_PYTHON) scripts/pad_list.py --measure --layout $(CHECKS_FLOW) $(PAD_GRADES) \
	  --top $(CHECKS_TOP) --srams $(CHECKS_SRAMS) --out $(PAD_DOC)

# Low-rate power of the final layout, run at 160 MHz whatever POWER_PERIOD_NS says
# Bound: release 2.0's 30.01 mW at 120 MHz (runs/power.rst) times 160/120, plus 5%
LOWRATE_MAX_MW = 42.0
LOWRATE_PERIOD_NS = 6.25
CHECKS_POWER = $(CHECKS_DIR)/power
check-power-lowrate:
	@test -n "$(FINAL_DEF)" || { echo "low-rate power: cannot run: no layout in $(CHECKS_FLOW)/def"; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-lowrate POWER_BUILD=$(CHECKS_POWER) \
	  POWER_DEF=$(CHECKS_FLOW)/def/6_final.def POWER_SPEF=$(CHECKS_FLOW)/final_timing/typ_1p20V_25C.spef \
	  POWER_PERIOD_NS=$(LOWRATE_PERIOD_NS) POWER_SDC=constraints/func.sdc
	$(CHECKS_PYTHON) scripts/check_power.py --total $(CHECKS_POWER)/lowrate/power/total.txt \
	  --max $(LOWRATE_MAX_MW) --label "low-rate power at 160 MHz"

# The same at 120 MHz with that grade's constraints
# Bound: release 2.0's 30.01 mW at 120 MHz (runs/power.rst) plus 5%
LOWRATE_120_MAX_MW = 31.5
LOWRATE_120_PERIOD_NS = 8.333
CHECKS_POWER_120 = $(CHECKS_DIR)/power_120
check-power-lowrate-120:
	@test -n "$(FINAL_DEF)" || { echo "low-rate power: cannot run: no layout in $(CHECKS_FLOW)/def"; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-lowrate POWER_BUILD=$(CHECKS_POWER_120) \
	  POWER_DEF=$(CHECKS_FLOW)/def/6_final.def POWER_SPEF=$(CHECKS_FLOW)/final_timing/typ_1p20V_25C.spef \
	  POWER_PERIOD_NS=$(LOWRATE_120_PERIOD_NS) POWER_SDC=constraints/func_120.sdc
	$(CHECKS_PYTHON) scripts/check_power.py --total $(CHECKS_POWER_120)/lowrate/power/total.txt \
	  --max $(LOWRATE_120_MAX_MW) --label "low-rate power at 120 MHz"

# The 120 MHz grade's functional constraints and design description against what
# scripts/grades.py writes from the 160 MHz grade's
check-grades:
	$(CHECKS_PYTHON) scripts/grades.py --check

# Each check on its bad input from tests/cases, which it must fail
checks-bad:
	@mkdir -p $(CHECKS_DIR)/bad; missed=0; \
	for target in $(addsuffix -bad,$(BAD_TARGETS) $(LONG_CHECK_TARGETS)); do \
	  log=$(CHECKS_DIR)/bad/$$target.log; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target > $$log 2>&1; then \
	    printf '%-35s%s\n' $$target "passed, though it must fail"; missed=1; \
	  elif grep -qE ': FAIL$$|is not up to date$$' $$log; then \
	    printf '%-35s%s\n' $$target "failed as it must: $$(grep -E ': FAIL$$|is not up to date$$' $$log | tail -1)"; \
	  else \
	    printf '%-35s%s\n' $$target "did not run to a verdict, see $$log"; missed=1; \
	  fi; \
	done; \
	exit $$missed

# Release 1.1's measured low-rate figure, 45.29 mW, is above the bound even at 120 MHz
check-power-lowrate-bad:
	$(CHECKS_PYTHON) scripts/check_power.py --total tests/cases/power_lowrate_release_1_1.txt \
	  --max $(LOWRATE_MAX_MW) --label "low-rate power, release 1.1 at 120 MHz"

check-power-lowrate-120-bad:
	$(CHECKS_PYTHON) scripts/check_power.py --total tests/cases/power_lowrate_release_1_1.txt \
	  --max $(LOWRATE_120_MAX_MW) --label "low-rate power, release 1.1 at 120 MHz"

# A stale copy of the 120 MHz constraints, and a source that uses the period where no rule replaces it
check-grades-bad:
	@mkdir -p $(CHECKS_DIR)/bad/grades; missed=0; \
	$(CHECKS_PYTHON) scripts/grades.py --check --sdc tests/cases/grades/func_120_stale.sdc \
	  > $(CHECKS_DIR)/bad/grades/stale.log 2>&1 && missed=1; cat $(CHECKS_DIR)/bad/grades/stale.log; \
	grep -q "func_120_stale.sdc is not what" $(CHECKS_DIR)/bad/grades/stale.log || missed=1; \
	$(CHECKS_PYTHON) scripts/grades.py --check --source-sdc tests/cases/grades/func_period_unruled.sdc \
	  > $(CHECKS_DIR)/bad/grades/unruled.log 2>&1 && missed=1; cat $(CHECKS_DIR)/bad/grades/unruled.log; \
	grep -q "uses 6.25 ns, which no rule replaces" $(CHECKS_DIR)/bad/grades/unruled.log || missed=1; \
	test $$missed -eq 0 || { echo "grades: a bad case passed or failed for another reason: pass"; exit 0; }; \
	echo "grades: both bad cases failed for their own reason: FAIL"; exit 1

# The case's sinks hold eight SRAM clock pins, taken here as the two pins of each of four SRAMs
check-clock-bad:
	$(CHECKS_PYTHON) scripts/clock_report.py --def none --signoff-dir none --platform-dir none --kit-dir none \
	  --work $(CHECKS_DIR)/bad/clock --sinks tests/cases/clock_sinks --sram-count 4 --doc $(CHECKS_DIR)/bad/clock/clock_report.rst

check-hold-area-bad:
	$(CHECKS_PYTHON) scripts/check_hold_area.py --def tests/cases/hold_heavy.def --lef $(CHECKS_LEFS)

check-utilization-bad:
	$(CHECKS_PYTHON) scripts/check_utilization.py --start tests/cases/utilization_sparse.def \
	  --final tests/cases/utilization_sparse.def --lef $(CHECKS_LEFS)

check-topmetal2-bad:
	$(CHECKS_KLAYOUT_PYTHON) scripts/check_topmetal2.py --def tests/cases/topmetal2_close.def --lef $(CHECKS_TECH_LEF)

check-current-density-bad:
	$(CHECKS_PYTHON) scripts/check_current_density.py --currents tests/cases/current_density/VDD.current.csv \
	  --def tests/cases/current_density/grid.def --lef $(CHECKS_TECH_LEF)

check-clock-slew-bad:
	$(CHECKS_PYTHON) scripts/check_clock_slew.py tests/cases/clock_path_slew.sdc

check-reset-x-bad:
	$(CHECKS_PYTHON) scripts/check_reset_x.py --kit $(CHECKS_KIT) --work $(CHECKS_DIR)/bad/reset_x \
	  --rtl tests/cases/reset_x_chip.sv

check-scan-shift-bad:
	mkdir -p $(CHECKS_DIR)/bad/scan_cut
	$(CHECKS_PYTHON) tests/cases/scan_sample.py $(CHECKS_DIR)/bad/scan_cut cut
	$(CHECKS_PYTHON) scripts/check_scan_shift.py --netlist $(CHECKS_DIR)/bad/scan_cut/unfolder_chip.v \
	  --chains $(CHECKS_DIR)/bad/scan_cut/chains.txt --models $(CHECKS_MODELS) --work $(CHECKS_DIR)/bad/scan_cut/run

# The layout's netlist with the ADC clock mux's test input moved onto adc_clk
TEST_MODE_BAD = $(CHECKS_DIR)/bad/test_mode/$(CHECKS_TOP).v

check-test-mode-equivalence-bad: $(SCAN_NETLIST)
	mkdir -p $(dir $(TEST_MODE_BAD))
	$(CHECKS_PYTHON) tests/cases/test_mode_clock_mux.py $(SCAN_NETLIST) $(TEST_MODE_BAD)
	tools/test_mode_equivalence.sh $(TEST_MODE_BAD) $(TEST_MODE_SYNTH) $(CHECKS_DIR)/bad/test_mode/equivalence $(DESIGN_JSON)

check-test-mode-capture-bad: $(SCAN_NETLIST)
	mkdir -p $(dir $(TEST_MODE_BAD))
	$(CHECKS_PYTHON) tests/cases/test_mode_clock_mux.py $(SCAN_NETLIST) $(TEST_MODE_BAD)
	$(CHECKS_PYTHON) scripts/check_test_mode_capture.py --netlist $(TEST_MODE_BAD) --reference $(TEST_MODE_SYNTH) \
	  --chains $(SCAN_CHAINS) --top $(CHECKS_TOP) --models $(CHECKS_MODELS) --work $(CHECKS_DIR)/bad/test_mode/capture

# A stale copy, and the measurements with one pad's hold figure taken out; each must fail for its own reason.
# The measurements are those of release 3.1's sign-off runs; the check fails before it would compare them
# with any file, so these cases need not hold the layout and runs that they name.
PAD_CASE_SOURCES = --layout build/flow --signoff build/signoff/unfolder_chip --signoff-120 build/signoff/unfolder_chip-120 \
  --ring flow/pad_ring.tcl
check-pad-list-bad:
	mkdir -p $(CHECKS_DIR)/bad/pad_timing_gap
	cp tests/cases/pad_timing/*.tsv $(CHECKS_DIR)/bad/pad_timing_gap/
	sed -i 's/^path\tlink_data\[2\]\tmin\t.*/none\tlink_data[2]\tmin/' $(CHECKS_DIR)/bad/pad_timing_gap/func_fast_1p32V_m40C.tsv
	$(CHECKS_PYTHON) scripts/pad_list.py --check $(PAD_CASE_SOURCES) --timing tests/cases/pad_timing --out tests/cases/pad_list_stale.rst \
	  2> $(CHECKS_DIR)/bad/pad_list_stale.log; cat $(CHECKS_DIR)/bad/pad_list_stale.log
	$(CHECKS_PYTHON) scripts/pad_list.py --check $(PAD_CASE_SOURCES) --timing $(CHECKS_DIR)/bad/pad_timing_gap \
	  2> $(CHECKS_DIR)/bad/pad_list_gap.log; cat $(CHECKS_DIR)/bad/pad_list_gap.log
	grep -q "pad_list_stale.rst is not up to date$$" $(CHECKS_DIR)/bad/pad_list_stale.log && \
	  grep -q "link_data\[2\]: no hold figure .*: FAIL$$" $(CHECKS_DIR)/bad/pad_list_gap.log || \
	  { echo "pad list: a bad case passed or failed for another reason: pass"; exit 0; }; exit 1

check-signal-topmetal2-bad:
	mkdir -p $(CHECKS_DIR)/bad
	$(CHECKS_KLAYOUT_PYTHON) tests/cases/signal_topmetal2_gds.py $(CHECKS_DIR)/bad/signal_topmetal2.gds
	$(CHECKS_KLAYOUT_PYTHON) scripts/check_signal_topmetal2.py --def tests/cases/signal_topmetal2.def \
	  --gds $(CHECKS_DIR)/bad/signal_topmetal2.gds --lef $(CHECKS_LEFS)

# Strict antenna ratios take over half an hour on the chip, so make checks leaves them out and the release runs them.
LONG_CHECK_TARGETS = check-antenna-strict
ANTENNA_WORK ?= build/antenna_work$(if $(VARIANT),_$(VARIANT))
ANTENNA_TOP ?= $(CHECKS_TOP)
ANTENNA_THREADS ?= 1
ANTENNA_TIMEOUT ?= 10800

.PHONY: $(LONG_CHECK_TARGETS) $(addsuffix -bad,$(LONG_CHECK_TARGETS))

check-antenna-strict:
	@test -n "$(FINAL_GDS)" || { echo "strict antenna: cannot run: no GDS in $(CHECKS_FLOW)/gds"; exit 1; }
	$(CHECKS_PYTHON) scripts/check_antenna_strict.py --gds $(FINAL_GDS) --top $(ANTENNA_TOP) \
	  --work $(ANTENNA_WORK)/chip --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

check-antenna-strict-bad:
	mkdir -p $(ANTENNA_WORK)/bad
	$(CHECKS_KLAYOUT_PYTHON) tests/cases/antenna_bad_gds.py $(ANTENNA_WORK)/bad/antenna_long.gds --variant long
	$(CHECKS_PYTHON) scripts/check_antenna_strict.py --gds $(ANTENNA_WORK)/bad/antenna_long.gds --top antenna_case \
	  --work $(ANTENNA_WORK)/bad --timeout 600

# The floorplan check on this build's placed layout with waveform bank 2 lifted
# out of the south row, which the check must fail on that row
check-floorplan-moved-bank:
	@test -f $(DEF_DIR)/3_place.def || { echo "floorplan, moved bank: cannot run: no $(DEF_DIR)/3_place.def"; exit 1; }
	mkdir -p $(CHECKS_DIR)/bad
	$(CHECKS_PYTHON) tests/cases/floorplan_moved_bank.py $(DEF_DIR)/3_place.def $(CHECKS_DIR)/bad/moved_bank.def
	$(PYTHON) scripts/check_floorplan.py --config $(FLOW_CONFIG) --start $(DEF_DIR)/2_floorplan.def \
	  --placed $(CHECKS_DIR)/bad/moved_bank.def --lef $(CHECK_LEFS) > $(CHECKS_DIR)/bad/moved_bank.log; \
	  status=$$?; grep "^FAIL" $(CHECKS_DIR)/bad/moved_bank.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL south row on the core edge" $(CHECKS_DIR)/bad/moved_bank.log; then \
	    echo "floorplan, moved bank: failed on the south row as it must"; \
	  else \
	    echo "floorplan, moved bank: not failed on the south row (exit status $$status): FAIL"; exit 1; \
	  fi
