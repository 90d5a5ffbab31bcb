# Synthesis with gatesyn, floorplan and placement with laypnr under OpenROAD-flow-scripts

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS := 8
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

# Build variant: the released chip by default, or with VARIANT=w64 the 64-window
# derivative, each from its own design description and settings, in its own folder
VARIANT ?=
ifeq ($(VARIANT),)
DESIGN_JSON = design.json
FLOW_CONFIG = flow/config.mk
FLOW_BUILD := build/flow
FLOW_SDC ?= constraints/func.sdc
PICTURE_PREFIX = runs/
else ifeq ($(VARIANT),w64)
DESIGN_JSON = designs/unfolder_chip_w64.json
FLOW_CONFIG = flow/config_w64.mk
FLOW_BUILD := build/flow_w64
FLOW_SDC ?= constraints/func_120.sdc
PICTURE_PREFIX = runs/w64_
else
$(error VARIANT=$(VARIANT) is not a build of this chip: leave it empty, or give w64)
endif
FLOW_CONFIGS = $(sort flow/config.mk $(FLOW_CONFIG))

# Kit views and ORFS settings, shared with the layout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
include $(FLOW_CONFIG)
FLOW_TOP = $(DESIGN_NAME)

# RTL sources, top and defines from the design description; without one, the
# rtl folder with the package first
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2], ""); \
  value = value if isinstance(value, list) else [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else [value]; \
  print(" ".join(str(v) for v in value))' $(DESIGN_JSON) $(1))
ifneq ($(wildcard $(DESIGN_JSON)),)
SYNTH_FILES ?= $(call design_field,files)
SYNTH_TOP ?= $(call design_field,top)
SYNTH_DEFINES ?= $(call design_field,defines)
else ifeq ($(VARIANT),)
SYNTH_FILES ?= rtl/unfolder_pkg.sv $(filter-out rtl/unfolder_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SYNTH_TOP ?= $(DESIGN_NAME)
SYNTH_FILES := $(SYNTH_FILES)
SYNTH_TOP := $(SYNTH_TOP)
SYNTH_DEFINES := $(SYNTH_DEFINES)

# Slow views for synthesis, macros last
SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
SYNTH_DIR = $(FLOW_BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v

ORFS_WORK = $(FLOW_BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS = $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOGS = $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
DEF_DIR = $(FLOW_BUILD)/def
HASH_DIR = $(FLOW_BUILD)/hash

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(ORFS_WORK) FLOW_BUILD=$(FLOW_BUILD) SDC_FILE=$(FLOW_SDC) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# A stage runs again only when the content of its inputs changes: its stamp holds
# their hash, taken when make reads this file, and is rewritten only when that moves.
# Outputs get a stamp of their own in the same way, after the recipe that writes them.
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | tail -1; $(LAYPNR) -version 2>&1 | tail -1)
define stamp
$(shell mkdir -p $(HASH_DIR) && { echo '$(2)'; cat $(3) 2>&1; } | sha256sum > $(HASH_DIR)/$(1).new && \
  if cmp -s $(HASH_DIR)/$(1).new $(HASH_DIR)/$(1); then rm $(HASH_DIR)/$(1).new; else mv $(HASH_DIR)/$(1).new $(HASH_DIR)/$(1); fi)
endef
write_if_changed = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

FLOORPLAN_INPUTS = $(FLOW_CONFIGS) flow/core_size.tcl flow/tracks.tcl flow/routing_layers.tcl flow/pad_ring.tcl \
  flow/scan_swap.tcl flow/macro_placement.tcl flow/rows.tcl flow/regions.tcl flow/pdn.tcl flow/check_supplies.tcl
PLACE_INPUTS = $(FLOW_CONFIGS) flow/check_constraints.tcl flow/post_global_place.tcl flow/release_density_cap.tcl flow/read_registers.tcl flow/scan_stitch.tcl flow/scan_relink.tcl \
  flow/spare_cells.tcl
CTS_INPUTS = $(FLOW_CONFIGS) flow/clock_trunk.tcl flow/cts_repair.tcl flow/timing_modes.tcl constraints/shift.sdc
ROUTE_INPUTS = $(FLOW_CONFIGS) flow/timing_modes.tcl flow/routing_layers.tcl constraints/shift.sdc

$(call stamp,synth,$(TOOL_VERSIONS) $(SYNTH_TOP) $(SYNTH_DEFINES) $(SYNTH_FILES) $(SYNTH_LIBS) $(FLOW_SDC),tools/synth.tcl tools/unit_counts.tcl tools/check_sdc.tcl $(SYNTH_FILES) $(FLOW_SDC))
$(call stamp,floorplan,$(TOOL_VERSIONS),$(FLOORPLAN_INPUTS))
$(call stamp,place,$(TOOL_VERSIONS),$(PLACE_INPUTS))
$(call stamp,cts,$(TOOL_VERSIONS),$(CTS_INPUTS))
$(call stamp,route,$(TOOL_VERSIONS),$(ROUTE_INPUTS))
$(call stamp,eco,$(TOOL_VERSIONS),tools/eco.tcl)
$(call stamp,gds,$(TOOL_VERSIONS),flow/flatten_seal_ring.py flow/fill.py)

.PHONY: synth floorplan place scan cts grt route finish picture layout-picture check-floorplan check-floorplan-bad \
  final-timing check-final-timing check-final-timing-bad

synth: $(DEF_DIR)/1_synth.def
floorplan: $(DEF_DIR)/2_floorplan.def
place: $(DEF_DIR)/3_place.def
cts: $(DEF_DIR)/4_cts.def
grt: $(DEF_DIR)/5_1_grt.def
route: $(DEF_DIR)/5_route.def
finish: $(FLOW_BUILD)/gds/$(DESIGN_NAME).gds $(FLOW_BUILD)/final_timing/summary.txt

# synthesis, then the netlist read into the layout database
$(NETLIST): $(HASH_DIR)/synth
	@test -f $(FLOW_SDC) || { echo "Synthesis: constraints $(FLOW_SDC) missing"; exit 1; }
	@test -n "$(SYNTH_FILES)" || { echo "Synthesis: no sources, $(DESIGN_JSON) missing"; exit 1; }
	@test "$(SYNTH_TOP)" = "$(DESIGN_NAME)" || { echo "Synthesis: top $(SYNTH_TOP) is not the layout's $(DESIGN_NAME)"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  SYNTH_FILES="$(SYNTH_FILES)" SYNTH_TOP=$(SYNTH_TOP) SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_SDC=$(FLOW_SDC) \
	  $(GATESYN) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

$(HASH_DIR)/synth.out: $(NETLIST)
	cat $(NETLIST) $(FLOW_SDC) | sha256sum > $@.new; $(call write_if_changed,$@)

# Under --no-guess laypnr stops at a constraint that matches nothing. The kit's pad
# and bond pad LEFs lack END LIBRARY and a pin direction, which it would stop at too.
$(DEF_DIR)/1_synth.def: $(HASH_DIR)/synth.out
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  SYNTH_LIBS="$(SYNTH_LIBS)" NETLIST=$(NETLIST) SYNTH_TOP=$(SYNTH_TOP) SDC_FILE=$(FLOW_SDC) \
	  $(LAYPNR) --no-guess --allow ODB-9700,ODB-9709 -exit tools/check_sdc.tcl 2>&1 | tee $(SYNTH_DIR)/check_sdc.log
	rm -rf $(ORFS_WORK)
	$(ORFS) do-yosys do-1_synth
	$(ORFS) 1_synth.odb.def
	mkdir -p $(DEF_DIR)
	cp $(RESULTS)/1_synth.odb.def $@
	SYNTH_TOP=$(SYNTH_TOP) $(GATESYN) tools/unit_counts.tcl $(NETLIST) $(SYNTH_LIBS) 2>$(SYNTH_DIR)/unit_counts.log | tee $(SYNTH_DIR)/unit_counts.txt

# floorplan: core size, pad ring, scan swap, macros, rows, regions, power grid
$(DEF_DIR)/2_floorplan.def: $(HASH_DIR)/floorplan $(DEF_DIR)/1_synth.def
	$(ORFS) do-floorplan
	$(ORFS) 2_floorplan.odb.def
	cp $(RESULTS)/2_floorplan.odb.def $@

# global placement, resizing, detailed placement
$(DEF_DIR)/3_place.def: $(HASH_DIR)/place $(DEF_DIR)/2_floorplan.def
	$(ORFS) do-place
	$(ORFS) 3_place.odb.def
	cp $(RESULTS)/3_place.odb.def $@
	grep -H "Elapsed time" $(LOGS)/3_*.log | tee $(FLOW_BUILD)/place_time.txt

# scan chains are stitched inside placement
scan: $(DEF_DIR)/3_place.def
	grep -h "Scan stitch" $(LOGS)/3_4_place_resized.log
	@echo "Chain order: $(FLOW_BUILD)/scan/chains.txt"

# clock trunk and tree, SRAM clocks on the register tree, setup and hold repair in both modes
$(DEF_DIR)/4_cts.def: $(HASH_DIR)/cts $(DEF_DIR)/3_place.def
	$(ORFS) do-cts
	$(ORFS) 4_cts.odb.def
	cp $(RESULTS)/4_cts.odb.def $@
	grep -H "Elapsed time" $(LOGS)/4_*.log | tee $(FLOW_BUILD)/cts_time.txt

# global route with repair and antennas; detailed routing waits for it to be judged
$(DEF_DIR)/5_1_grt.def: $(HASH_DIR)/route $(DEF_DIR)/4_cts.def
	$(ORFS) do-5_1_grt
	$(ORFS) 5_1_grt.odb.def
	cp $(RESULTS)/5_1_grt.odb.def $@

# detailed routing and fill cells, then the ECO on the routed design, which takes the
# place of the routed database
$(DEF_DIR)/5_route.def: $(DEF_DIR)/5_1_grt.def $(HASH_DIR)/eco
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) run RUN_SCRIPT=tools/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) 5_route.odb.def
	cp $(RESULTS)/5_route.odb.def $@
	grep -H "Elapsed time" $(LOGS)/5_*.log | tee $(FLOW_BUILD)/route_time.txt

# final database and DEF (written before extraction)
$(DEF_DIR)/6_final.def: $(DEF_DIR)/5_route.def
	$(ORFS) do-finish
	cp $(RESULTS)/6_final.def $@
	mkdir -p $(FLOW_BUILD)/db && cp $(RESULTS)/6_final.odb $(FLOW_BUILD)/db/6_final.odb

# Final timing: each mode at each corner in a laypnr session of its own, on the final
# DEF, with the corner's views and parasitics. Sign-off times the chip so, and scales
# the platform's extraction rules by capacitance alone: 1.12 at the slow corner
# (maximum RC) and 0.88 at the fast one (minimum RC). OpenROAD extracts them, since
# laypnr's extraction read 17% more capacitance on the clock trunk than sign-off's
# on the same rules (runs/flow_timing.rst); OpenROAD's equals sign-off's.
FINAL_TIMING_DIR = $(FLOW_BUILD)/final_timing
FINAL_TIMING_DEF ?= $(DEF_DIR)/6_final.def
FINAL_TIMING_MODES = func shift
FINAL_TIMING_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TIMING_SDC_func ?= $(FLOW_SDC)
TIMING_SDC_shift ?= $(SHIFT_SDC)
TIMING_LIBS_slow_1p08V_125C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
TIMING_LIBS_typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
TIMING_LIBS_fast_1p32V_m40C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
CAP_SCALE_slow_1p08V_125C = 1.12
CAP_SCALE_typ_1p20V_25C = 1
CAP_SCALE_fast_1p32V_m40C = 0.88
TIMING_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
TIMING_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
FINAL_TIMING_SCENES = $(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,$(FINAL_TIMING_CORNERS),$(mode)/$(corner)))

$(call stamp,final_timing,$(TOOL_VERSIONS) $(FINAL_TIMING_SCENES) $(TIMING_LEFS) $(TIMING_RCX_RULES) $(TIMING_NETS) \
  $(foreach corner,$(FINAL_TIMING_CORNERS),$(TIMING_LIBS_$(corner)) $(CAP_SCALE_$(corner))),\
  tools/final_timing.tcl flow/extraction.tcl $(foreach mode,$(FINAL_TIMING_MODES),$(TIMING_SDC_$(mode))))

final-timing: $(FINAL_TIMING_DIR)/summary.txt

$(FINAL_TIMING_CORNERS:%=$(FINAL_TIMING_DIR)/%.spef): $(FINAL_TIMING_DIR)/%.spef: $(HASH_DIR)/final_timing $(FINAL_TIMING_DEF)
	@echo "Extraction: $*"
	@mkdir -p $(FINAL_TIMING_DIR)
	@LEF_FILES="$(TIMING_LEFS)" DEF_FILE=$(FINAL_TIMING_DEF) RCX_RULES=$(TIMING_RCX_RULES) CAP_SCALE=$(CAP_SCALE_$*) \
	  SPEF_FILE=$@ $(OPENROAD) -exit -no_init -threads $(THREADS) flow/extraction.tcl > $(FINAL_TIMING_DIR)/$*.log 2>&1 || \
	  { rm -f $@; tail -20 $(FINAL_TIMING_DIR)/$*.log; exit 1; }

$(FINAL_TIMING_SCENES:%=$(FINAL_TIMING_DIR)/%/summary.txt): $(FINAL_TIMING_DIR)/%/summary.txt: $(HASH_DIR)/final_timing \
  $(FINAL_TIMING_DEF) $(FINAL_TIMING_CORNERS:%=$(FINAL_TIMING_DIR)/%.spef)
	@echo "Final timing: $*"
	@rm -rf $(@D) $(FINAL_TIMING_DIR)/summary.txt && mkdir -p $(@D)
	@TIMING_MODE=$(firstword $(subst /, ,$*)) TIMING_CORNER=$(lastword $(subst /, ,$*)) TIMING_DIR=$(@D) \
	  LEF_FILES="$(TIMING_LEFS)" LIB_FILES="$(TIMING_LIBS_$(lastword $(subst /, ,$*)))" DEF_FILE=$(FINAL_TIMING_DEF) \
	  SDC_FILE=$(TIMING_SDC_$(firstword $(subst /, ,$*))) RCX_RULES=$(TIMING_RCX_RULES) \
	  SPEF_FILE=$(FINAL_TIMING_DIR)/$(lastword $(subst /, ,$*)).spef TIMING_NETS="$(TIMING_NETS)" \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) tools/final_timing.tcl > $(@D)/timing.log 2>&1 || \
	  { tail -20 $(@D)/timing.log; exit 1; }

# One line a scene, headed by the layout and constraints that were read
$(FINAL_TIMING_DIR)/summary.txt: $(FINAL_TIMING_SCENES:%=$(FINAL_TIMING_DIR)/%/summary.txt)
	{ echo "# layout $(FINAL_TIMING_DEF) sha256 $$(sha256sum < $(FINAL_TIMING_DEF) | cut -d' ' -f1)"; \
	  $(foreach mode,$(FINAL_TIMING_MODES),echo "# sdc $(mode) $(TIMING_SDC_$(mode)) sha256 $$(sha256sum < $(TIMING_SDC_$(mode)) | cut -d' ' -f1)";) \
	  printf '%-6s %-16s %9s %10s %9s %10s  %s\n' mode corner setup_ns setup_tns hold_ns hold_tns "setup endpoint / hold endpoint"; \
	  cat $^ | while read mode corner setup setup_tns hold hold_tns setup_end hold_end; do \
	    printf '%-6s %-16s %9s %10s %9s %10s  %s / %s\n' $$mode $$corner $$setup $$setup_tns $$hold $$hold_tns $$setup_end $$hold_end; \
	  done; } > $@
	cat $@

# The final timing against a sign-off run of the same layout and constraints
SIGNOFF_REPORT ?= build/signoff/$(DESIGN_NAME)/report.json
check-final-timing:
	$(PYTHON) scripts/compare_timing.py --flow $(FINAL_TIMING_DIR)/summary.txt --signoff $(SIGNOFF_REPORT)

check-final-timing-bad:
	$(PYTHON) scripts/compare_timing.py --flow tests/cases/final_timing_off.txt --signoff tests/cases/final_timing_signoff.json

# Setup slack by unit, with the worst paths and their clock parts: on the final layout
# with the slow corner's parasitics, or on the placed one with ideal clocks
BREAKDOWN_DIR = $(FLOW_BUILD)/timing_breakdown
BREAKDOWN = $(PYTHON) scripts/timing_breakdown.py --sdc $(FLOW_SDC) --platform-dir $(PLATFORM_DIR) \
  --kit-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref --openroad $(OPENROAD) --threads $(THREADS)
.PHONY: timing-breakdown timing-breakdown-placed
timing-breakdown: $(FINAL_TIMING_DIR)/summary.txt
	mkdir -p $(BREAKDOWN_DIR)/final
	$(BREAKDOWN) --layout $(FINAL_TIMING_DEF) --spef $(FINAL_TIMING_DIR)/slow_1p08V_125C.spef \
	  --work $(BREAKDOWN_DIR)/final > $(BREAKDOWN_DIR)/final/breakdown.txt
	cat $(BREAKDOWN_DIR)/final/breakdown.txt

timing-breakdown-placed: $(DEF_DIR)/3_place.def
	mkdir -p $(BREAKDOWN_DIR)/placed
	$(BREAKDOWN) --ideal-clocks --layout $(DEF_DIR)/3_place.def --work $(BREAKDOWN_DIR)/placed \
	  > $(BREAKDOWN_DIR)/placed/breakdown.txt
	cat $(BREAKDOWN_DIR)/placed/breakdown.txt

# GDS from that DEF, merged with the cells, pads, bond pads and SRAMs, then the kit's
# seal ring and the density fill in the top cell. The .lyt names its LEFs relative
# to the DEF's folder: from any other, the GDS loses its vias with a warning only.
GDS_DIR = $(FLOW_BUILD)/gds
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
MERGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
MERGE_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
SRAM_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(GDS_DIR)/$(DESIGN_NAME).gds: $(DEF_DIR)/6_final.def $(HASH_DIR)/gds
	mkdir -p $(GDS_DIR)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(GDS_DIR)/klayout.lyt --lef-files $(MERGE_LEFS) --reference-dir $(DEF_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$< \
	  -rd in_files="$(MERGE_GDS)" -rd seal_file= -rd out_file=$(GDS_DIR)/merged.gds \
	  -rd tech_file=$(GDS_DIR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(GDS_DIR)/merge.log
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000.0; exit}' $<); \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(GDS_DIR)/merged.gds -rd output=$(GDS_DIR)/sealed.gds
	klayout -zz -r flow/flatten_seal_ring.py -rd top_cell=$(DESIGN_NAME) \
	  -rd input=$(GDS_DIR)/sealed.gds -rd output=$(GDS_DIR)/sealed_flat.gds
	klayout -zz -r flow/fill.py -rd top_cell=$(DESIGN_NAME) \
	  -rd input=$(GDS_DIR)/sealed_flat.gds -rd output=$(GDS_DIR)/filled.gds 2>&1 | tee $(GDS_DIR)/fill.log
	rm $(GDS_DIR)/merged.gds $(GDS_DIR)/sealed.gds $(GDS_DIR)/sealed_flat.gds
	mv $(GDS_DIR)/filled.gds $@

# picture of the placed design
picture: $(PICTURE_PREFIX)placed.png
$(PICTURE_PREFIX)placed.png: $(DEF_DIR)/3_place.def flow/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  DEF_FILE=$< IMAGE_FILE=$@ $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl
	convert $@ -resize 600x600 -colors 32 PNG8:$@

# picture of the final layout
layout-picture: $(PICTURE_PREFIX)layout.png
$(PICTURE_PREFIX)layout.png: $(DEF_DIR)/6_final.def flow/picture.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  DEF_FILE=$< IMAGE_FILE=$@ $(OPENROAD) -threads $(THREADS) -exit -no_init -no_splash flow/picture.tcl
	convert $@ -resize 600x600 -colors 32 PNG8:$@

# floorplan and scan targets
CHECK_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
check-floorplan: $(DEF_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --config $(FLOW_CONFIG) --start $(DEF_DIR)/2_floorplan.def \
	  --placed $(DEF_DIR)/3_place.def --lef $(CHECK_LEFS)

check-floorplan-bad:
	! $(PYTHON) scripts/check_floorplan.py --config tests/cases/floorplan_bad.mk \
	  --start tests/cases/floorplan_bad_synth.def --placed tests/cases/floorplan_bad_placed.def --lef $(CHECK_LEFS)
