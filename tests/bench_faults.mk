# The bench on planted design faults (make bench-faults)

BENCH_FAULTS_BUILD ?= build/bench_faults
BENCH_FAULTS_TIMEOUT ?= 900
BENCH_FAULTS_THREADS ?= 4
BENCH_FAULTS_CPUS = $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(BENCH_FAULTS_THREADS)])))')

# Each product and grade runs the baseline run of its own design description:
# the 32-window chip at 160 and 120 MHz, and the derivative.
BENCH_FAULT_PRODUCTS = unfolder_chip unfolder_chip_120 unfolder_chip_w64
unfolder_chip_DESIGN = design.json
unfolder_chip_120_DESIGN = designs/unfolder_chip_120.json
unfolder_chip_w64_DESIGN = designs/unfolder_chip_w64.json
BENCH_FAULT_RUN = test=baseline

# Each patch of tests/faults leaves one term out of the memory test's idle
# condition, or one of the two parts of the trigger's term, and the run must
# fail on the start that this term alone refuses. The solver's term has no
# patch. While the solver holds a window, the window is still stored or its
# header is already reserved in the output buffer, so no start can find that
# term alone.
BENCH_FAULT_PATCHES = idle_writing_missing idle_decided_missing idle_filling_missing idle_stored_missing \
                      idle_buffer_missing
BENCH_FAULT_REFUSED = busy rose at a start to be refused
idle_writing_missing_CAUGHT = start with a window decided and not yet written: $(BENCH_FAULT_REFUSED)
idle_decided_missing_CAUGHT = start with a window decided and not yet written: $(BENCH_FAULT_REFUSED)
idle_filling_missing_CAUGHT = start with a window half written: $(BENCH_FAULT_REFUSED)
idle_stored_missing_CAUGHT = start with the window taken by the solver, its header not reserved: $(BENCH_FAULT_REFUSED)
idle_buffer_missing_CAUGHT = start with the window's words in the buffer before the framer reads: $(BENCH_FAULT_REFUSED)

BENCH_FAULT_BENCH = tb/unfolder_tb_pkg.sv tb/spi_master.sv tb/adc_source.sv tb/link_monitor.sv tb/unfolder_tb.sv
BENCH_FAULT_KIT_MODELS = sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Runs are named bench-fault-PATCH-PRODUCT, and reference stands for the RTL
# as it is, which must pass before its product's faults run.
define bench_fault_run
bench-fault-$(1)-$(2): BENCH_FAULT_PATCH = $(1)
bench-fault-$(1)-$(2): BENCH_FAULT_PRODUCT = $(2)
bench-fault-$(1)-$(2): BENCH_FAULT_DESIGN = $($(2)_DESIGN)
$(if $(filter reference,$(1)),,bench-fault-$(1)-$(2): bench-fault-reference-$(2))
endef

BENCH_FAULT_RUNS = $(foreach product,$(BENCH_FAULT_PRODUCTS),\
  $(foreach patch,reference $(BENCH_FAULT_PATCHES),bench-fault-$(patch)-$(product)))
$(foreach product,$(BENCH_FAULT_PRODUCTS),$(foreach patch,reference $(BENCH_FAULT_PATCHES),\
  $(eval $(call bench_fault_run,$(patch),$(product)))))

.PHONY: bench-faults $(BENCH_FAULT_RUNS)

bench-faults: $(BENCH_FAULT_RUNS)
	@echo "bench-faults: pass"

# The file list holds the design's defines, the kit's models of its macros,
# the RTL of the copy, the bench, and the run's plusargs with the first
# clock's period last, as sign-off runs it.
$(BENCH_FAULT_RUNS):
	@test -n "$(PDK_ROOT)" || { echo "bench-faults: cannot run: PDK_ROOT is not set"; exit 1; }
	@test -n "$(BENCH_FAULTS_CPUS)" || { echo "bench-faults: cannot run: no CPU list"; exit 1; }
	@run=$(BENCH_FAULTS_BUILD)/$(BENCH_FAULT_PATCH)-$(BENCH_FAULT_PRODUCT); rm -rf $$run; mkdir -p $$run; \
	cp -r rtl $$run/rtl; \
	if [ $(BENCH_FAULT_PATCH) = reference ]; then \
	  name="the RTL as it is"; \
	else \
	  patch=tests/faults/$(BENCH_FAULT_PATCH).patch; \
	  name="$$(sed -n '1s/^deliberate test bug: //p' $$patch)"; \
	  test -n "$$name" || { echo "bench-faults: $$patch has no title line: FAIL"; exit 1; }; \
	  patch -s -p1 -d $$run < $$patch || { echo "bench-faults: $$patch does not apply: FAIL"; exit 1; }; \
	  changed=$$(diff -r rtl $$run/rtl | grep -c '^>'); \
	  test "$$changed" -ge 1 || { echo "bench-faults: $$patch changed nothing: FAIL"; exit 1; }; \
	fi; \
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); rtl, kit = sys.argv[2:4]; \
	  runs = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] == "+$(BENCH_FAULT_RUN)"]; \
	  len(runs) == 1 or sys.exit("bench-faults: no single run +$(BENCH_FAULT_RUN) in " + sys.argv[1]); \
	  print("\n".join(["-D" + name for name in design.get("defines", []) + ["FUNCTIONAL"]] \
	    + [kit + "/" + model for model in sys.argv[4].split()] \
	    + [kit + "/sg13g2_sram/verilog/" + macro + ".v" for macro in design["macros"]] \
	    + [rtl + name[3:] if name.startswith("rtl/") else name for name in design["files"]] \
	    + sys.argv[5].split() + runs[0].split() + ["+period_ns=%g" % design["clocks"][0]["period_ns"]]))' \
	  $(BENCH_FAULT_DESIGN) $$run/rtl $(PDK_ROOT)/ihp-sg13g2/libs.ref "$(BENCH_FAULT_KIT_MODELS)" \
	  "$(BENCH_FAULT_BENCH)" > $$run/bench.f || exit 1; \
	taskset -c $(BENCH_FAULTS_CPUS) tools/simulate.sh $$run/bench.f unfolder_tb $$run/bench.log $(BENCH_FAULTS_TIMEOUT); \
	status=$$?; \
	if [ $(BENCH_FAULT_PATCH) = reference ]; then \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$run/bench.log && ! grep -q "BENCH FAIL" $$run/bench.log; then \
	    echo "bench-faults: $(BENCH_FAULT_PRODUCT), $(BENCH_FAULT_RUN) on $$name: pass"; \
	  else \
	    echo "bench-faults: $(BENCH_FAULT_PRODUCT), $(BENCH_FAULT_RUN) on $$name failed (exit status $$status), see $$run/bench.log: FAIL"; \
	    grep -m3 "ERROR" $$run/bench.log; exit 1; \
	  fi; \
	elif [ $$status -eq 1 ] && grep -qF "$($(BENCH_FAULT_PATCH)_CAUGHT)" $$run/bench.log \
	    && grep -qx "BENCH FAIL" $$run/bench.log; then \
	  echo "bench-faults: $(BENCH_FAULT_PRODUCT), $(BENCH_FAULT_RUN) with $$name failed as it must:"; \
	  grep -m1 -F "$($(BENCH_FAULT_PATCH)_CAUGHT)" $$run/bench.log; \
	else \
	  echo "bench-faults: $(BENCH_FAULT_PRODUCT), $(BENCH_FAULT_RUN) with $$name was not caught (exit status $$status), see $$run/bench.log: FAIL"; \
	  grep -m3 "ERROR" $$run/bench.log; exit 1; \
	fi
