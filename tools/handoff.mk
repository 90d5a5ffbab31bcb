# Hand-off views from the final layout: GDS, abstract, timing models, netlist,
# parasitics and the constraints of both modes

HANDOFF_DIR := build/handoff

HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
HANDOFF_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

.PHONY: handoff

handoff: $(foreach corner,slow typ fast,$(HANDOFF_DIR)/unfolder_chip_$(corner).lib) $(FLOW_BUILD)/gds/unfolder_chip.gds
	cp $(FLOW_BUILD)/gds/unfolder_chip.gds constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# one session a corner
$(HANDOFF_DIR)/unfolder_chip_%.lib: $(DEF_DIR)/6_final.def tools/handoff.tcl constraints/func.sdc
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FLOW_BUILD)/db/6_final.odb HANDOFF_SDC=constraints/func.sdc \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(LAYPNR) -exit -no_splash -threads 4 tools/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1
