# Hand-off views from the final layout: GDS, abstract, timing models, netlist,
# parasitics, and the constraints of both modes for each speed grade (scan shift
# is the same for both)

HANDOFF_DIR := build/handoff

HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
HANDOFF_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

.PHONY: handoff-views

# the views of the layout in FLOW_BUILD; make handoff gives those of the current release
handoff-views: $(foreach corner,slow typ fast,$(HANDOFF_DIR)/unfolder_chip_$(corner).lib) $(FLOW_BUILD)/gds/unfolder_chip.gds
	cp $(FLOW_BUILD)/gds/unfolder_chip.gds $(HANDOFF_DIR)/
	cp constraints/func.sdc $(HANDOFF_DIR)/unfolder_chip_func_160mhz.sdc
	cp constraints/func_120.sdc $(HANDOFF_DIR)/unfolder_chip_func_120mhz.sdc
	cp constraints/shift.sdc $(HANDOFF_DIR)/unfolder_chip_shift_160mhz.sdc
	cp constraints/shift.sdc $(HANDOFF_DIR)/unfolder_chip_shift_120mhz.sdc
	ls -l $(HANDOFF_DIR)

# Parasitics of each corner from that corner's own extraction in the final timing
# stage: maximum RC at slow, minimum at fast
HANDOFF_SPEF_slow = $(FINAL_TIMING_DIR)/slow_1p08V_125C.spef
HANDOFF_SPEF_typ = $(FINAL_TIMING_DIR)/typ_1p20V_25C.spef
HANDOFF_SPEF_fast = $(FINAL_TIMING_DIR)/fast_1p32V_m40C.spef

# one session a corner
HANDOFF_SDC ?= constraints/func.sdc
$(HANDOFF_DIR)/unfolder_chip_%.lib: $(DEF_DIR)/6_final.def tools/handoff.tcl $(HANDOFF_SDC) $(FINAL_TIMING_DIR)/summary.txt
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SPEF_$*) $(HANDOFF_DIR)/unfolder_chip_$*.spef
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FLOW_BUILD)/db/6_final.odb HANDOFF_SDC=$(HANDOFF_SDC) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SPEF=$(HANDOFF_DIR)/unfolder_chip_$*.spef \
	  $(LAYPNR) -exit -no_splash -threads 4 tools/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1
