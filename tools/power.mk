# Power of a routed layout at the typical corner, from a gate-level run in Poppy

# Layout and netlist of the run. Without POWER_NETLIST the netlist is written
# from POWER_DEF. Each run goes to POWER_BUILD/TEST: its log and SAIF, the
# activity, the power by instance (power/instances.tsv), the total
# (power/total.txt) and the breakdown (breakdown.rst).
POWER_BUILD ?= build/power
POWER_DEF ?= $(FLOW_BUILD)/def/6_final.def
POWER_SPEF ?= $(FLOW_BUILD)/final_timing/typ_1p20V_25C.spef
POWER_NETLIST ?= $(POWER_BUILD)/netlist/$(FLOW_TOP).v
POWER_SDC ?= $(FLOW_SDC)
POWER_THREADS ?= 4
POWER_TIMEOUT ?= 3600
POWER_LIMIT ?= 0.001
POPPY ?= poppy
POWER_YOSYS ?= yosys
POWER_OPENROAD ?= openroad
POWER_PYTHON ?= python3

# Core clock period of the runs, the build's design description's first clock unless
# given (POWER_PERIOD_NS=8.333 for the 120 MHz grade). adc_clk runs at half the rate.
ifeq ($(origin POWER_PERIOD_NS),undefined)
POWER_PERIOD_NS := $(shell $(POWER_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
endif

POWER_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/ihp-sg13g2)
POWER_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SRAMS = $(SRAM_MACROS)
POWER_LEFS = $(POWER_PLATFORM)/lef/sg13g2_tech.lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
             $(POWER_KIT)/sg13g2_io/lef/sg13g2_io.lef $(POWER_PLATFORM)/lef/bondpad_70x70.lef \
             $(foreach m,$(POWER_SRAMS),$(POWER_KIT)/sg13g2_sram/lef/$(m).lef)
POWER_CELL_LIBS = $(POWER_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(POWER_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
POWER_SRAM_LIBS = $(foreach m,$(POWER_SRAMS),$(POWER_KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
POWER_SRAM_MODELS = $(foreach m,$(POWER_SRAMS),$(POWER_KIT)/sg13g2_sram/verilog/$(m).v) \
                    $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_MODELS = $(POWER_BUILD)/models/cells.v tests/power/cells.sv $(POWER_SRAM_MODELS)

# The power bench and the project's testbench, each on the gate-level netlist. The
# testbench's package takes the build's sizes from the RTL package, which is
# compiled with the build's defines.
POWER_BENCH_FILES = rtl/unfolder_pkg.sv tb/unfolder_tb_pkg.sv tb/spi_master.sv tb/link_monitor.sv \
                    tests/power/sample_player.sv tests/power/power_tb.sv
POWER_TB_FILES = rtl/unfolder_pkg.sv tb/unfolder_tb_pkg.sv tb/spi_master.sv tb/adc_source.sv tb/link_monitor.sv \
                 tb/unfolder_tb.sv
POWER_DEFINES = $(addprefix -D,$(SYNTH_DEFINES))

# Registers start at zero. A random start state leaves the registers that the
# run never writes at random levels, which moved the workload's total by 1%.
POWER_VERILATE = $(POPPY) verilate --cc --exe --build --timing --trace-saif -j $(POWER_THREADS) \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  --prefix Vbench -Itb $(POWER_DEFINES)


# Every step of a layout's runs starts again when the content of any input
# changes, whatever the files' dates: the stamp holds their hash and is
# rewritten only when that moves. It is taken only for the power targets.
POWER_INPUTS = $(POWER_DEF) $(POWER_SPEF) $(POWER_SDC) $(filter-out $(POWER_BUILD)/%,$(POWER_NETLIST)) \
  $(POWER_CELL_LIBS) $(POWER_SRAM_LIBS) $(POWER_SRAM_MODELS) tests/power/cells.sv tests/power/power_main.cpp \
  $(POWER_BENCH_FILES) $(POWER_TB_FILES) tests/cases/workload.samples.hex tests/cases/workload.script.hex \
  tests/cases/workload.windows.hex tests/cases/lowrate.samples.hex tests/cases/lowrate.script.hex \
  tests/cases/lowrate.windows.hex scripts/write_netlist.tcl scripts/power_activity.py scripts/power.tcl \
  scripts/power_breakdown.py tools/power.mk
POWER_STAMP = $(POWER_BUILD)/inputs.sha256
ifneq ($(filter power-% check-power%,$(MAKECMDGOALS)),)
ifeq ($(strip $(POWER_PERIOD_NS)),)
$(error power: no clock period, neither POWER_PERIOD_NS nor the first clock of $(DESIGN_JSON))
endif
$(shell mkdir -p $(POWER_BUILD) && { echo '$(POWER_INPUTS) $(POWER_DEFINES) $(POWER_THREADS) $(POWER_LIMIT) $(POWER_PERIOD_NS)'; cat $(POWER_INPUTS) 2>&1; } | \
  sha256sum > $(POWER_STAMP).new && { cmp -s $(POWER_STAMP).new $(POWER_STAMP) && rm $(POWER_STAMP).new || mv $(POWER_STAMP).new $(POWER_STAMP); })
endif

.PHONY: power-workload power-lowrate power-bist power-tb-workload power-bad
.SECONDARY: $(foreach run,workload lowrate bist tb_workload,$(POWER_BUILD)/$(run)/activity.tsv $(POWER_BUILD)/$(run)/power/total.txt)

power-workload: $(POWER_BUILD)/workload/breakdown.rst
power-lowrate: $(POWER_BUILD)/lowrate/breakdown.rst
power-bist: $(POWER_BUILD)/bist/breakdown.rst
power-tb-workload: $(POWER_BUILD)/tb_workload/breakdown.rst

# Cell and pad models from their typical Liberty views; the clock gate, which
# the views describe by a state table, and the bond pad come from tests/power/cells.sv
$(POWER_BUILD)/models/cells.v: $(POWER_STAMP)
	mkdir -p $(dir $@)
	$(POWER_YOSYS) -q -l $(POWER_BUILD)/models/yosys.log \
	  -p "$(foreach lib,$(POWER_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	mv $@.new $@

# OpenSTA takes no activity on the SRAMs' read data, nor on the nets after it,
# while the read arc is an edge arc of a cell without a flip-flop group. The
# copies used here make that one arc combinational; its tables stay as they are.
$(POWER_BUILD)/libs/stamp: $(POWER_STAMP)
	mkdir -p $(dir $@)
	for lib in $(POWER_SRAM_LIBS); do \
	  sed -E 's/^(\s*timing_type\s*:\s*)rising_edge\s*;/\1combinational ;/' $$lib > $(dir $@)/$$(basename $$lib); \
	  changed=$$(diff $$lib $(dir $@)/$$(basename $$lib) | grep -c '^>'); \
	  test "$$changed" -eq 1 || { echo "power: $$lib has $$changed edge arcs, one expected"; exit 1; }; \
	done
	touch $@

$(POWER_BUILD)/netlist/$(FLOW_TOP).v: $(POWER_STAMP)
	mkdir -p $(dir $@)
	LEF_FILES="$(POWER_LEFS)" DEF_FILE=$(POWER_DEF) NETLIST_FILE=$@ \
	  $(POWER_OPENROAD) -exit -no_init -threads 1 scripts/write_netlist.tcl > $(POWER_BUILD)/netlist/netlist.log 2>&1 || \
	  { tail -20 $(POWER_BUILD)/netlist/netlist.log; exit 1; }

# Fill, filler, corner and tap cells have no pins and nothing to simulate. The
# benches pick the top module by the build's define.
POWER_BENCH_TOP = $(FLOW_TOP)
$(POWER_BUILD)/netlist/sim.v: $(POWER_NETLIST) $(POWER_STAMP)
	mkdir -p $(dir $@)
	@test -n "$(FLOW_TOP)" || { echo "power: no top module for the build"; exit 1; }
	sed -E '/^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(\s*\)\s*;\s*$$/d' $(POWER_NETLIST) > $@
	@test $$(grep -c '^module $(POWER_BENCH_TOP) *(' $@) -eq 1 || { echo "power: $@ has no one module $(POWER_BENCH_TOP)"; exit 1; }

$(POWER_BUILD)/bench/Vbench: $(POWER_BUILD)/models/cells.v $(POWER_BUILD)/netlist/sim.v
	rm -rf $(POWER_BUILD)/bench && mkdir -p $(POWER_BUILD)/bench
	$(POWER_VERILATE) --top-module power_tb --Mdir $(POWER_BUILD)/bench -o Vbench \
	  $(POWER_MODELS) $(POWER_BUILD)/netlist/sim.v $(POWER_BENCH_FILES) $(abspath tests/power/power_main.cpp) \
	  > $(POWER_BUILD)/bench.log 2>&1 || { tail -30 $(POWER_BUILD)/bench.log; exit 1; }

$(POWER_BUILD)/tb_bench/Vbench: $(POWER_BUILD)/models/cells.v $(POWER_BUILD)/netlist/sim.v
	rm -rf $(POWER_BUILD)/tb_bench && mkdir -p $(POWER_BUILD)/tb_bench
	$(POWER_VERILATE) --top-module unfolder_tb --Mdir $(POWER_BUILD)/tb_bench -o Vbench \
	  $(POWER_MODELS) $(POWER_BUILD)/netlist/sim.v $(POWER_TB_FILES) $(abspath tests/power/power_main.cpp) \
	  > $(POWER_BUILD)/tb_bench.log 2>&1 || { tail -30 $(POWER_BUILD)/tb_bench.log; exit 1; }

# Runs: the bench reads its cases from tests/cases, so it runs from the top of the checkout
POWER_RUN_workload = $(POWER_BUILD)/bench/Vbench +test=workload +period_ns=$(POWER_PERIOD_NS)
POWER_RUN_lowrate = $(POWER_BUILD)/bench/Vbench +test=lowrate +period_ns=$(POWER_PERIOD_NS)
POWER_RUN_bist = $(POWER_BUILD)/bench/Vbench +test=bist +period_ns=$(POWER_PERIOD_NS)
POWER_RUN_tb_workload = $(POWER_BUILD)/tb_bench/Vbench +power_whole +verilator+seed+1 +test=workload +seed=1 \
  +period_ns=$(POWER_PERIOD_NS)
POWER_PASS_workload = POWER BENCH PASS
POWER_PASS_lowrate = POWER BENCH PASS
POWER_PASS_bist = POWER BENCH PASS
POWER_PASS_tb_workload = BENCH PASS
POWER_SCOPE_workload = power_tb/dut
POWER_SCOPE_lowrate = power_tb/dut
POWER_SCOPE_bist = power_tb/dut
POWER_SCOPE_tb_workload = unfolder_tb/dut

$(POWER_BUILD)/workload/window.saif $(POWER_BUILD)/lowrate/window.saif $(POWER_BUILD)/bist/window.saif: $(POWER_BUILD)/bench/Vbench
$(POWER_BUILD)/tb_workload/window.saif: $(POWER_BUILD)/tb_bench/Vbench

$(POWER_BUILD)/%/window.saif: $(POWER_STAMP)
	mkdir -p $(dir $@)
	rm -f $@ $(dir $@)start.saif
	start=$$(date +%s); \
	timeout $(POWER_TIMEOUT) $(POWER_RUN_$*) +power_saif=$(abspath $@) +power_start_saif=$(abspath $(dir $@)start.saif) \
	  > $(dir $@)run.log 2>&1; status=$$?; \
	echo "power: $* ran $$(( $$(date +%s) - start )) s, exit status $$status" | tee -a $(dir $@)run.log; \
	grep -E "^power window|^power: window|BENCH" $(dir $@)run.log; \
	test $$status -eq 0 && grep -q "^$(POWER_PASS_$*)$$" $(dir $@)run.log || \
	  { rm -f $@; echo "power: the $* run failed, see $(dir $@)run.log"; exit 1; }

$(POWER_BUILD)/%/activity.tsv: $(POWER_BUILD)/%/window.saif $(POWER_BUILD)/netlist/sim.v
	$(POWER_PYTHON) scripts/power_activity.py --saif $< --start $(dir $@)start.saif --netlist $(POWER_BUILD)/netlist/sim.v \
	  --top $(POWER_BENCH_TOP) --models $(POWER_MODELS) --scope $(POWER_SCOPE_$*) --limit $(POWER_LIMIT) --out $@.new
	mv $@.new $@

POWER_STEP = LEF_FILES="$(POWER_LEFS)" LIB_FILES="$(POWER_CELL_LIBS) $(addprefix $(POWER_BUILD)/libs/,$(notdir $(POWER_SRAM_LIBS)))" \
  DEF_FILE=$(POWER_DEF) SDC_FILE=$(POWER_SDC) POWER_LIMIT=$(POWER_LIMIT) \
  $(POWER_OPENROAD) -exit -no_init -no_splash -threads $(POWER_THREADS) scripts/power.tcl

$(POWER_BUILD)/%/power/total.txt: $(POWER_BUILD)/%/activity.tsv $(POWER_BUILD)/libs/stamp
	rm -f $@ && mkdir -p $(dir $@)
	SPEF_FILE=$(POWER_SPEF) ACTIVITY_FILE=$< POWER_DIR=$(dir $@) $(POWER_STEP) > $(dir $@)power.log 2>&1; status=$$?; \
	grep "^Power\|^Error\|^\[ERROR" $(dir $@)power.log; \
	test $$status -eq 0 -a -s $@ || { rm -f $@; echo "power: the power step failed, see $(dir $@)power.log"; exit 1; }

$(POWER_BUILD)/%/breakdown.rst: $(POWER_BUILD)/%/power/total.txt
	$(POWER_PYTHON) scripts/power_breakdown.py --instances $(dir $@)power/instances.tsv \
	  --netlist $(POWER_BUILD)/netlist/sim.v --top $(POWER_BENCH_TOP) --title "$* at $(POWER_PERIOD_NS) ns on $(POWER_DEF)" --out $@

# The power step on the inputs of another layout, made from release 1.1's: an
# activity file and a SPEF in which the solver's lanes carry other names, as
# another synthesis would give them. Each must stop the step for its own reason.
POWER_BAD = $(POWER_BUILD)/bad

power-bad: $(POWER_BUILD)/workload/activity.tsv $(POWER_BUILD)/libs/stamp
	mkdir -p $(POWER_BAD)
	sed -E 's/u_core\.u_solver\.gen_lane\[([0-9])\]\.u_lane\./u_core.u_solver.lane_\1./' $< > $(POWER_BAD)/activity.tsv
	sed -E 's/u_core\\\.u_solver\\\.gen_lane\\\[([0-9])\\\]\\\.u_lane/u_core\\.u_solver\\.lane_\1/' $(POWER_SPEF) \
	  > $(POWER_BAD)/parasitics.spef
	@missed=0; \
	SPEF_FILE=$(POWER_SPEF) ACTIVITY_FILE=$(POWER_BAD)/activity.tsv POWER_DIR=$(POWER_BAD)/activity $(POWER_STEP) \
	  > $(POWER_BAD)/activity.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "pins without activity" $(POWER_BAD)/activity.log; then \
	  echo "power-bad: activity of another netlist: stopped as it must: $$(grep '^Error' $(POWER_BAD)/activity.log)"; \
	else \
	  echo "power-bad: activity of another netlist: not stopped for the unmatched pins (exit status $$status)"; missed=1; \
	fi; \
	SPEF_FILE=$(POWER_BAD)/parasitics.spef ACTIVITY_FILE=$< POWER_DIR=$(POWER_BAD)/parasitics $(POWER_STEP) \
	  > $(POWER_BAD)/parasitics.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "without parasitics, such as" $(POWER_BAD)/parasitics.log; then \
	  echo "power-bad: SPEF of another layout: stopped as it must: $$(grep '^Error' $(POWER_BAD)/parasitics.log)"; \
	else \
	  echo "power-bad: SPEF of another layout: not stopped for the nets without parasitics (exit status $$status)"; missed=1; \
	fi; \
	if [ $$missed -eq 0 ]; then echo "power-bad: both bad inputs stopped the power step: pass"; \
	else echo "power-bad: FAIL"; exit 1; fi
