# Hand-off views from the final layout: GDS, abstract, timing models, netlist,
# parasitics, and the constraints of both modes for each speed grade (scan shift
# is the same for every grade). Each product has a folder of its own, its views
# named by its top cell.

HANDOFF_DIR := build/handoff$(if $(VARIANT),_$(VARIANT))

HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
HANDOFF_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Functional constraints by grade: the 32-window chip at 160 and 120 MHz, the derivative at 120 MHz
ifeq ($(VARIANT),)
HANDOFF_GRADES = 160mhz 120mhz
else
HANDOFF_GRADES = 120mhz
endif
HANDOFF_FUNC_160mhz = constraints/func.sdc
HANDOFF_FUNC_120mhz = constraints/func_120.sdc

.PHONY: handoff-views

# the views of the layout in FLOW_BUILD; make handoff gives those of both products
handoff-views: $(foreach corner,slow typ fast,$(HANDOFF_DIR)/$(FLOW_TOP)_$(corner).lib) $(FLOW_BUILD)/gds/$(FLOW_TOP).gds
	cp $(FLOW_BUILD)/gds/$(FLOW_TOP).gds $(HANDOFF_DIR)/
	$(foreach grade,$(HANDOFF_GRADES),cp $(HANDOFF_FUNC_$(grade)) $(HANDOFF_DIR)/$(FLOW_TOP)_func_$(grade).sdc;)
	$(foreach grade,$(HANDOFF_GRADES),cp constraints/shift.sdc $(HANDOFF_DIR)/$(FLOW_TOP)_shift_$(grade).sdc;)
	ls -l $(HANDOFF_DIR)

# Parasitics of each corner from that corner's own extraction in the final timing
# stage: maximum RC at slow, minimum at fast
HANDOFF_SPEF_slow = $(FINAL_TIMING_DIR)/slow_1p08V_125C.spef
HANDOFF_SPEF_typ = $(FINAL_TIMING_DIR)/typ_1p20V_25C.spef
HANDOFF_SPEF_fast = $(FINAL_TIMING_DIR)/fast_1p32V_m40C.spef

# one session a corner, with the build's functional constraints
HANDOFF_SDC ?= $(FLOW_SDC)
$(HANDOFF_DIR)/$(FLOW_TOP)_%.lib: $(DEF_DIR)/6_final.def tools/handoff.tcl $(HANDOFF_SDC) $(FINAL_TIMING_DIR)/summary.txt
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SPEF_$*) $(HANDOFF_DIR)/$(FLOW_TOP)_$*.spef
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FLOW_BUILD)/db/6_final.odb HANDOFF_SDC=$(HANDOFF_SDC) \
	  HANDOFF_TOP=$(FLOW_TOP) HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SPEF=$(HANDOFF_DIR)/$(FLOW_TOP)_$*.spef \
	  $(LAYPNR) -exit -no_splash -threads 4 tools/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1
