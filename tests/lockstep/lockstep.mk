# Four-state lockstep of the current RTL against release 2.0's (make lockstep, make lockstep-bad)

LOCKSTEP_BUILD ?= build/lockstep
LOCKSTEP_RELEASE ?= 6773592
LOCKSTEP_LANES ?= 4 8 16
LOCKSTEP_TIMEOUT ?= 3600
LOCKSTEP_JOBS ?= 4
LOCKSTEP_CPUS = $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(LOCKSTEP_JOBS)])))')

# Case and how it is run. In busy and full_store the queue fills, so which
# windows are dropped depends on the solver's speed, and their frames are
# matched by timestamp.
LOCKSTEP_CASES ?= workload:plain stitch_low:plain stitch_high:plain trigger:plain baseline:plain lowrate:plain \
                  status:plain reload:plain link_pause:pause resets:resets busy:drops full_store:full

LOCKSTEP_KIT_MODELS = sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
LOCKSTEP_BENCH = tb/unfolder_tb_pkg.sv tb/adc_source.sv tests/lockstep/frame_log.sv tests/lockstep/lockstep_tb.sv
LOCKSTEP_CURRENT_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: lockstep lockstep-sources lockstep-bad

# Release 2.0's files as design.json named them then, taken from git
lockstep-sources:
	@test -n "$(PDK_ROOT)" || { echo "lockstep: cannot run: PDK_ROOT is not set"; exit 1; }
	@rm -rf $(LOCKSTEP_BUILD)/release_source; mkdir -p $(LOCKSTEP_BUILD)/release_source
	@git show $(LOCKSTEP_RELEASE):design.json > $(LOCKSTEP_BUILD)/release_design.json || \
	  { echo "lockstep: cannot run: no design.json in $(LOCKSTEP_RELEASE)"; exit 1; }
	@for file in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(LOCKSTEP_BUILD)/release_design.json); do \
	  git show $(LOCKSTEP_RELEASE):$$file > $(LOCKSTEP_BUILD)/release_source/$$(basename $$file) || \
	    { echo "lockstep: cannot run: $$file missing in $(LOCKSTEP_RELEASE)"; exit 1; }; \
	done
	@for lanes in $(LOCKSTEP_LANES); do \
	  dir=$(LOCKSTEP_BUILD)/lanes$$lanes; rm -rf $$dir; mkdir -p $$dir; \
	  python3 tests/lockstep/rename_release.py --prefix r20_ --lanes $$lanes --out $$dir/release \
	    $(LOCKSTEP_BUILD)/release_source/*.sv > /dev/null || exit 1; \
	  python3 tests/lockstep/rename_release.py --prefix "" --lanes $$lanes --out $$dir/current \
	    $(LOCKSTEP_CURRENT_FILES) > /dev/null || exit 1; \
	done
	@echo "lockstep: release $(LOCKSTEP_RELEASE) and the working tree copied for lanes $(LOCKSTEP_LANES)"

# One file list for each lanes and case; the current design's files come from
# LOCKSTEP_CURRENT_DIR when it is given (a copy with a planted fault).
define lockstep_file_list
	{ echo "-DFUNCTIONAL"; for model in $(LOCKSTEP_KIT_MODELS); do echo "$(PDK_ROOT)/ihp-sg13g2/libs.ref/$$model"; done; \
	  for file in $(LOCKSTEP_CURRENT_FILES); do echo "$(2)/$$(basename $$file)"; done; \
	  for file in $(LOCKSTEP_BUILD)/release_source/*.sv; do echo "$(LOCKSTEP_BUILD)/lanes$(1)/release/$$(basename $$file)"; done; \
	  for file in $(LOCKSTEP_BENCH); do echo $$file; done; \
	  echo "+case=$(3)"; echo "+mode=$(4)"; } > $(5)
endef

lockstep: lockstep-sources
	@test -n "$(LOCKSTEP_CPUS)" || { echo "lockstep: cannot run: no CPU list"; exit 1; }
	@rm -f $(LOCKSTEP_BUILD)/runs.txt
	@for lanes in $(LOCKSTEP_LANES); do \
	  for entry in $(LOCKSTEP_CASES); do \
	    case=$${entry%%:*}; mode=$${entry##*:}; run=$(LOCKSTEP_BUILD)/lanes$$lanes/$$case; \
	    $(call lockstep_file_list,$$lanes,$(LOCKSTEP_BUILD)/lanes$$lanes/current,$$case,$$mode,$$run.f); \
	    echo "$$run" >> $(LOCKSTEP_BUILD)/runs.txt; \
	  done; \
	done
	@xargs -P $(LOCKSTEP_JOBS) -I RUN sh -c 'taskset -c $(LOCKSTEP_CPUS) tools/simulate.sh RUN.f lockstep_tb RUN.log $(LOCKSTEP_TIMEOUT); echo $$? > RUN.status' \
	  < $(LOCKSTEP_BUILD)/runs.txt
	@failed=0; passed=0; \
	for run in $$(cat $(LOCKSTEP_BUILD)/runs.txt); do \
	  status=$$(cat $$run.status 2>/dev/null || echo none); \
	  name=$$(echo $$run | sed 's|$(LOCKSTEP_BUILD)/||'); \
	  if [ "$$status" = 0 ] && grep -qx "LOCKSTEP PASS" $$run.log; then \
	    passed=$$((passed + 1)); printf '%-26s pass  %s\n' $$name "$$(grep -m1 '^lockstep: [a-z_]*: ' $$run.log | cut -d: -f3-)"; \
	  else \
	    failed=$$((failed + 1)); printf '%-26s FAIL  exit status %s, see %s.log\n' $$name $$status $$run; \
	    grep -m3 "ERROR\|rror:" $$run.log; \
	  fi; \
	done; \
	echo "lockstep: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A one-bit fault in a copy of the current RTL: the projection's rounding
# constant of the step, 2^16, loses its only bit. The workload at eight lanes must
# fail on a frame that differs, not for another reason.
LOCKSTEP_BAD = $(LOCKSTEP_BUILD)/bad
LOCKSTEP_FAULT_FILE = solver_projection.sv
LOCKSTEP_FAULT_EDIT = s/19'(65536)/19'(0)/

lockstep-bad: LOCKSTEP_LANES = 8
lockstep-bad: lockstep-sources
	@rm -rf $(LOCKSTEP_BAD); mkdir -p $(LOCKSTEP_BAD); cp $(LOCKSTEP_BUILD)/lanes8/current/*.sv $(LOCKSTEP_BAD)/
	@sed -i "$(LOCKSTEP_FAULT_EDIT)" $(LOCKSTEP_BAD)/$(LOCKSTEP_FAULT_FILE); \
	changed=$$(diff $(LOCKSTEP_BUILD)/lanes8/current/$(LOCKSTEP_FAULT_FILE) $(LOCKSTEP_BAD)/$(LOCKSTEP_FAULT_FILE) | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "lockstep-bad: the fault could not be planted ($$changed lines changed): FAIL"; exit 1; }
	@$(call lockstep_file_list,8,$(LOCKSTEP_BAD),workload,plain,$(LOCKSTEP_BAD)/workload.f)
	@taskset -c $(LOCKSTEP_CPUS) tools/simulate.sh $(LOCKSTEP_BAD)/workload.f lockstep_tb $(LOCKSTEP_BAD)/workload.log $(LOCKSTEP_TIMEOUT); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "frame [0-9]* differs" $(LOCKSTEP_BAD)/workload.log && grep -qx "LOCKSTEP FAIL" $(LOCKSTEP_BAD)/workload.log; then \
	  echo "lockstep-bad: the planted fault failed as it must:"; grep -m1 -A2 "frame [0-9]* differs" $(LOCKSTEP_BAD)/workload.log; \
	  echo "lockstep-bad: pass"; \
	else \
	  echo "lockstep-bad: the planted fault was not caught (exit status $$status), see $(LOCKSTEP_BAD)/workload.log: FAIL"; exit 1; \
	fi
