# Stuck-at scan patterns of each product (make patterns, make pattern-tests)

PATTERN_SEED = 1
PATTERN_THREADS = 8
PATTERN_BACKTRACKS = 2000
PATTERN_OUT ?= build/patterns$(if $(VARIANT),_$(VARIANT))
PATTERN_NETLIST ?= $(SCAN_NETLIST)
PATTERN_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PATTERN_STIL_FILE = $(PATTERN_OUT)/$(FLOW_TOP).stil

ATPG_BUILD ?= build/atpg
ATPG = $(ATPG_BUILD)/atpg
ATPG_SOURCES = $(sort $(wildcard atpg/*.cpp))
ATPG_HEADERS = $(wildcard atpg/*.h)
ATPG_CXX ?= g++
ATPG_CXXFLAGS = -std=c++17 -O2 -Wall -Wextra -pthread

PATTERN_TEST_DIR = tests/cases/atpg
PATTERN_TEST_WORK ?= build/atpg/tests

.PHONY: patterns pattern-tests pattern-tests-bad handoff-patterns

$(ATPG): $(ATPG_SOURCES) $(ATPG_HEADERS)
	mkdir -p $(ATPG_BUILD)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) -o $@ $(ATPG_SOURCES)

# The set is made again when the content of the netlist, chain list, layout,
# cell library or program, or a setting, has changed, and not for a date alone.
ifneq ($(filter patterns handoff-patterns,$(MAKECMDGOALS)),)
$(call stamp,patterns,$(PATTERN_SEED) $(PATTERN_THREADS) $(PATTERN_BACKTRACKS) $(PATTERN_OUT),\
  $(ATPG_SOURCES) $(ATPG_HEADERS) $(PATTERN_NETLIST) $(SCAN_CHAINS) $(FINAL_DEF) $(PATTERN_LIBERTY))
endif

$(PATTERN_STIL_FILE): $(HASH_DIR)/patterns $(ATPG)
	@test -f "$(PATTERN_NETLIST)" || { echo "patterns: cannot run: no netlist $(PATTERN_NETLIST)"; exit 1; }
	@test -f "$(SCAN_CHAINS)" || { echo "patterns: cannot run: no chain list $(SCAN_CHAINS)"; exit 1; }
	@test -n "$(FINAL_DEF)" || { echo "patterns: cannot run: no layout in $(CHECKS_FLOW)/def"; exit 1; }
	rm -rf $(PATTERN_OUT) && mkdir -p $(PATTERN_OUT)
	$(ATPG) --liberty $(PATTERN_LIBERTY) --netlist $(PATTERN_NETLIST) --chains $(SCAN_CHAINS) --def $(FINAL_DEF) \
	  --out $(PATTERN_OUT) --seed $(PATTERN_SEED) --threads $(PATTERN_THREADS) --backtracks $(PATTERN_BACKTRACKS) \
	  2> $(PATTERN_OUT)/log.txt || { tail -5 $(PATTERN_OUT)/log.txt; rm -f $@; exit 1; }

# The goal of 97% test coverage is the production test's as a whole (make grading);
# the scan patterns' own figure is reported here.
patterns: $(PATTERN_STIL_FILE)
	@sed -n '/^Classes/,/^Test coverage/p' $(PATTERN_OUT)/report.txt
	@python3 -c 'import json, sys; s = json.load(open(sys.argv[1])); \
	  print("patterns: %s, test coverage %.2f%% of collapsed faults (goal 97%%: %s), written" % \
	    (sys.argv[2], s["test_coverage_collapsed"], "met" if s["test_coverage_collapsed"] >= 97 else "not met"))' \
	  $(PATTERN_OUT)/summary.json $(PATTERN_STIL_FILE)

# The pattern file and its report beside the other hand-off views, with a checksum
handoff-patterns: $(PATTERN_STIL_FILE)
	mkdir -p $(HANDOFF_DIR)
	cp $(PATTERN_STIL_FILE) $(HANDOFF_DIR)/
	cp $(PATTERN_OUT)/report.txt $(HANDOFF_DIR)/$(FLOW_TOP)_patterns.txt
	cd $(HANDOFF_DIR) && sha256sum $(FLOW_TOP).stil > $(FLOW_TOP).stil.sha256 && cat $(FLOW_TOP).stil.sha256

pattern-tests: $(ATPG)
	bash $(PATTERN_TEST_DIR)/run_tests.sh $(ATPG) $(PATTERN_LIBERTY) $(PATTERN_TEST_WORK) good

pattern-tests-bad: $(ATPG)
	bash $(PATTERN_TEST_DIR)/run_tests.sh $(ATPG) $(PATTERN_LIBERTY) $(PATTERN_TEST_WORK) bad
