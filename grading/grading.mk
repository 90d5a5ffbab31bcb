# Fault grading of the functional test (make grading, make grading-tests)

GRADING_THREADS = 8
GRADING_EPOCH = 2000
GRADING_OUT ?= build/grading$(if $(VARIANT),_$(VARIANT))
GRADING_STIL ?= build/functional$(if $(VARIANT),_$(VARIANT))/$(FLOW_TOP)_functional.stil
GRADING_FAULT_LIST ?= build/patterns$(if $(VARIANT),_$(VARIANT))/faults.txt
GRADING_NETLIST ?= $(SCAN_NETLIST)
GRADING_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GRADING_PLANTS = tests/cases/grading/plants_$(FLOW_TOP).txt

GRADING_BUILD ?= build/grading_tool
GRADING = $(GRADING_BUILD)/grading
GRADING_SOURCES = $(sort $(wildcard grading/*.cpp)) atpg/netlist.cpp
GRADING_HEADERS = grading/grading.h atpg/atpg.h
GRADING_CXX ?= g++
GRADING_CXXFLAGS = -std=c++17 -O2 -Wall -Wextra -pthread

GRADING_TEST_DIR = tests/cases/grading
GRADING_TEST_WORK ?= $(GRADING_BUILD)/tests

.PHONY: grading grading-sample grading-plants grading-tests grading-tests-bad

$(GRADING): $(GRADING_SOURCES) $(GRADING_HEADERS)
	mkdir -p $(GRADING_BUILD)
	$(GRADING_CXX) $(GRADING_CXXFLAGS) -o $@ $(GRADING_SOURCES)

# The grading runs again when the content of the netlist, functional test,
# fault list, plant list, cell library or program, or a setting, has changed.
ifneq ($(filter grading,$(MAKECMDGOALS)),)
$(call stamp,grading,$(GRADING_THREADS) $(GRADING_EPOCH) $(GRADING_OUT),\
  $(GRADING_SOURCES) $(GRADING_HEADERS) $(GRADING_NETLIST) $(GRADING_STIL) $(GRADING_FAULT_LIST) $(GRADING_PLANTS) \
  $(GRADING_LIBERTY))
endif

# The plant list is a committed case: it must name the cells of the netlist being graded
$(GRADING_OUT)/report.txt: $(HASH_DIR)/grading $(GRADING)
	@test -f "$(GRADING_NETLIST)" || { echo "grading: cannot run: no netlist $(GRADING_NETLIST)"; exit 1; }
	@test -f "$(GRADING_STIL)" || { echo "grading: cannot run: no functional test $(GRADING_STIL)"; exit 1; }
	@test -f "$(GRADING_FAULT_LIST)" || { echo "grading: cannot run: no scan fault list $(GRADING_FAULT_LIST)"; exit 1; }
	rm -rf $(GRADING_OUT) && mkdir -p $(GRADING_OUT)
	$(GRADING) --liberty $(GRADING_LIBERTY) --netlist $(GRADING_NETLIST) --write-plants $(GRADING_OUT)/plants.txt
	@cmp -s $(GRADING_OUT)/plants.txt $(GRADING_PLANTS) || { echo "grading: $(GRADING_PLANTS) does not match the netlist:" \
	  "make grading-plants writes it again"; diff $(GRADING_PLANTS) $(GRADING_OUT)/plants.txt | head -5; exit 1; }
	$(GRADING) --liberty $(GRADING_LIBERTY) --netlist $(GRADING_NETLIST) --fault-list $(GRADING_FAULT_LIST) \
	  --stil $(GRADING_STIL) --plants $(GRADING_PLANTS) --out $(GRADING_OUT) --threads $(GRADING_THREADS) \
	  --epoch $(GRADING_EPOCH) 2> $(GRADING_OUT)/log.txt || { tail -5 $(GRADING_OUT)/log.txt; rm -f $@; exit 1; }

# The goal of 97% whole-test coverage is reported, not enforced
grading: $(GRADING_OUT)/report.txt
	@sed -n '/^Coverage  /,/^Goal/p' $(GRADING_OUT)/report.txt
	@grep "DF from the background and PF from the unknown start" $(GRADING_OUT)/report.txt

# A seeded sample, to size the full run: make grading-sample GRADING_SAMPLE=200
GRADING_SAMPLE ?= 200
GRADING_SEED ?= 1
grading-sample: $(GRADING)
	@test -f "$(GRADING_STIL)" || { echo "grading: cannot run: no functional test $(GRADING_STIL)"; exit 1; }
	rm -rf $(GRADING_OUT)_sample && mkdir -p $(GRADING_OUT)_sample
	$(GRADING) --liberty $(GRADING_LIBERTY) --netlist $(GRADING_NETLIST) --fault-list $(GRADING_FAULT_LIST) \
	  --stil $(GRADING_STIL) --out $(GRADING_OUT)_sample --threads $(GRADING_THREADS) --epoch $(GRADING_EPOCH) \
	  --sample $(GRADING_SAMPLE) --seed $(GRADING_SEED)
	@sed -n '/^Run time/,/^$$/p' $(GRADING_OUT)_sample/report.txt

grading-plants: $(GRADING)
	$(GRADING) --liberty $(GRADING_LIBERTY) --netlist $(GRADING_NETLIST) --write-plants $(GRADING_PLANTS)

grading-tests: $(GRADING)
	bash $(GRADING_TEST_DIR)/run_tests.sh $(GRADING) $(GRADING_LIBERTY) $(GRADING_TEST_WORK) good

grading-tests-bad: $(GRADING)
	bash $(GRADING_TEST_DIR)/run_tests.sh $(GRADING) $(GRADING_LIBERTY) $(GRADING_TEST_WORK) bad
