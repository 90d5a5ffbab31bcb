# The bench's baseline at BASELINE_STUCK 65,535, the counter's largest
# setting (make bench-baseline-stuck), and its failure on the above counter
# saturating one short and wrapping (make bench-baseline-stuck-bad)

BASELINE_STUCK_BUILD ?= build/baseline_stuck
BASELINE_STUCK_TIMEOUT ?= 1800
BASELINE_STUCK_THREADS ?= 4
BASELINE_STUCK_CPUS = $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(BASELINE_STUCK_THREADS)])))')

# Runs: the 32-window chip at 120 and 160 MHz and the derivative at 120 MHz,
# each at its design's clock, on the RTL as it is. The bad inputs are the
# 32-window chip at 120 MHz on a copy of the RTL with one of tests/faults
# applied, and each must fail on the mean that the fault leaves behind: one
# short of 65,535 the counter never reaches the setting, and wrapping it
# stops the following at the 65,536th sample.
BASELINE_STUCK_RUNS = baseline-stuck-chip-120 baseline-stuck-w64-120 baseline-stuck-chip-160
baseline-stuck-chip-120: BASELINE_STUCK_DESIGN = designs/unfolder_chip_120.json
baseline-stuck-w64-120: BASELINE_STUCK_DESIGN = designs/unfolder_chip_w64.json
baseline-stuck-chip-160: BASELINE_STUCK_DESIGN = design.json
$(BASELINE_STUCK_RUNS): BASELINE_STUCK_PATCH =

BASELINE_STUCK_BAD = baseline-stuck-bad-above_saturation baseline-stuck-bad-above_wraps
$(BASELINE_STUCK_BAD): BASELINE_STUCK_DESIGN = designs/unfolder_chip_120.json
baseline-stuck-bad-above_saturation: BASELINE_STUCK_PATCH = baseline_above_saturation
baseline-stuck-bad-above_saturation: BASELINE_STUCK_CAUGHT = baseline_stuck: MEAN_HG 1000 after 65535 samples over the threshold
baseline-stuck-bad-above_wraps: BASELINE_STUCK_PATCH = baseline_above_wraps
baseline-stuck-bad-above_wraps: BASELINE_STUCK_CAUGHT = baseline_stuck: MEAN_HG 1500 after 65536 samples over the threshold

.PHONY: bench-baseline-stuck bench-baseline-stuck-bad $(BASELINE_STUCK_RUNS) $(BASELINE_STUCK_BAD)

bench-baseline-stuck: $(BASELINE_STUCK_RUNS)
	@echo "bench-baseline-stuck: pass"

bench-baseline-stuck-bad: $(BASELINE_STUCK_BAD)
	@echo "bench-baseline-stuck-bad: every fault caught"

$(BASELINE_STUCK_RUNS):
	@$(call bench_run_simulate,$(BASELINE_STUCK_BUILD),$(BASELINE_STUCK_DESIGN),baseline_stuck,,,$(BASELINE_STUCK_PATCH),$(BASELINE_STUCK_CPUS),$(BASELINE_STUCK_TIMEOUT)); \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$run/bench.log && ! grep -q "BENCH FAIL" $$run/bench.log \
	    && grep -q "^baseline_stuck: BASELINE_STUCK 65535, MEAN_HG " $$run/bench.log; then \
	  echo "$@: pass on $$name in $$seconds s:"; \
	  grep -m1 "^baseline_stuck: " $$run/bench.log; \
	else \
	  echo "$@: failed on $$name (exit status $$status) in $$seconds s, see $$run/bench.log: FAIL"; \
	  grep -m3 "ERROR\|simulation ran over" $$run/bench.log; exit 1; \
	fi

$(BASELINE_STUCK_BAD):
	@$(call bench_run_simulate,$(BASELINE_STUCK_BUILD),$(BASELINE_STUCK_DESIGN),baseline_stuck,,,$(BASELINE_STUCK_PATCH),$(BASELINE_STUCK_CPUS),$(BASELINE_STUCK_TIMEOUT)); \
	if [ $$status -eq 1 ] && grep -qF "$(BASELINE_STUCK_CAUGHT)" $$run/bench.log && grep -qx "BENCH FAIL" $$run/bench.log; then \
	  echo "$@: the run with $$name failed as it must, in $$seconds s:"; \
	  grep -m1 -F "$(BASELINE_STUCK_CAUGHT)" $$run/bench.log; \
	else \
	  echo "$@: the run with $$name did not fail on the mean (exit status $$status), see $$run/bench.log: FAIL"; \
	  grep -m3 "ERROR\|simulation ran over" $$run/bench.log; exit 1; \
	fi
