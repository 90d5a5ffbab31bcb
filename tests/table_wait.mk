# The bench's TABLE_DATA reads swept across the solver's kernel copy
# (make bench-table-wait), and their failure at a slow clk
# (make bench-table-wait-bad)

TABLE_WAIT_BUILD ?= build/table_wait
TABLE_WAIT_TIMEOUT ?= 1800
TABLE_WAIT_THREADS ?= 4
TABLE_WAIT_CPUS = $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(TABLE_WAIT_THREADS)])))')

TABLE_WAIT_SPI = +spi_period_ns=50 +spi_high_ns=20
TABLE_WAIT_WRONG = table_wait: wrong word on spi_miso at offset

# Runs: the 32-window chip at 120 and 160 MHz and the derivative at 120 MHz,
# each at its design's clock. The bad input is the 32-window chip at 25 MHz
# with a 12.5 MHz spi_sclk, whose dummy octet lasts only 16 clk cycles, so a
# read behind a kernel copy returns a wrong word.
TABLE_WAIT_RUNS = table-wait-chip-120 table-wait-w64-120 table-wait-chip-160
table-wait-chip-120: TABLE_WAIT_DESIGN = designs/unfolder_chip_120.json
table-wait-w64-120: TABLE_WAIT_DESIGN = designs/unfolder_chip_w64.json
table-wait-chip-160: TABLE_WAIT_DESIGN = design.json
$(TABLE_WAIT_RUNS): TABLE_WAIT_PERIOD =
$(TABLE_WAIT_RUNS): TABLE_WAIT_PLUSARGS = $(TABLE_WAIT_SPI)
bench-table-wait-bad: TABLE_WAIT_DESIGN = design.json
bench-table-wait-bad: TABLE_WAIT_PERIOD = 40
bench-table-wait-bad: TABLE_WAIT_PLUSARGS = +spi_period_ns=80 +spi_high_ns=40

.PHONY: bench-table-wait bench-table-wait-bad $(TABLE_WAIT_RUNS)

bench-table-wait: $(TABLE_WAIT_RUNS)
	@echo "bench-table-wait: pass"

$(TABLE_WAIT_RUNS):
	@$(call bench_run_simulate,$(TABLE_WAIT_BUILD),$(TABLE_WAIT_DESIGN),table_wait,$(TABLE_WAIT_PERIOD),$(TABLE_WAIT_PLUSARGS),,$(TABLE_WAIT_CPUS),$(TABLE_WAIT_TIMEOUT)); \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$run/bench.log && ! grep -q "BENCH FAIL" $$run/bench.log \
	    && grep -q "^table_wait: [0-9]* reads at offsets " $$run/bench.log; then \
	  echo "$@: pass in $$seconds s:"; \
	  grep -m1 "^table_wait: " $$run/bench.log; \
	else \
	  echo "$@: failed (exit status $$status) in $$seconds s, see $$run/bench.log: FAIL"; \
	  grep -m3 "ERROR\|simulation ran over" $$run/bench.log; exit 1; \
	fi

bench-table-wait-bad:
	@$(call bench_run_simulate,$(TABLE_WAIT_BUILD),$(TABLE_WAIT_DESIGN),table_wait,$(TABLE_WAIT_PERIOD),$(TABLE_WAIT_PLUSARGS),,$(TABLE_WAIT_CPUS),$(TABLE_WAIT_TIMEOUT)); \
	if [ $$status -eq 1 ] && grep -qF "$(TABLE_WAIT_WRONG)" $$run/bench.log && grep -qx "BENCH FAIL" $$run/bench.log; then \
	  echo "$@: the 25 MHz run failed as it must, in $$seconds s:"; \
	  grep -m1 -F "$(TABLE_WAIT_WRONG)" $$run/bench.log; \
	else \
	  echo "$@: the 25 MHz run did not fail on a wrong word (exit status $$status), see $$run/bench.log: FAIL"; \
	  grep -m3 "ERROR\|simulation ran over" $$run/bench.log; exit 1; \
	fi
