# Release 1.1: STATUS.link_paused as a metal-only change of release 1.0
#
# The RTL and bench changes are patches, applied to a copy of the sources in
# build/eco/source. Synthesis of that copy is the reference for equivalence.
# The layout change is a script on release 1.0's final database, which the
# flow rebuilds from this checkout (flow/base.mk). The result is laid out as a
# flow build folder in build/eco/flow, so that the GDS, final timing, hand-off
# and the project's checks run on it with FLOW_BUILD or CHECKS_FLOW pointed there.

ECO_PATCHES := eco/link_paused.patch eco/link_paused_bench.patch
ECO_SCRIPT := eco/link_paused.tcl
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_FLOW := $(ECO_BUILD)/flow
ECO_COPIED := rtl tb design.json
ECO_SIGNOFF := unfolder_chip_eco

.PHONY: eco eco-source eco-synth eco-layout eco-gds eco-final-timing eco-picture signoff-1.1 checks-1.1

$(call stamp,eco_source,$(ECO_COPIED),$(ECO_PATCHES) eco/relocate_design.py $(shell find $(ECO_COPIED) -type f 2> /dev/null | sort))

eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(HASH_DIR)/eco_source
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) eco/relocate_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE)/design.json.new $(ECO_SOURCE)
	mv $(ECO_SOURCE)/design.json.new $@

ECO_SYNTH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | \
  sed 's|[^ ]*|$(ECO_SOURCE)/&|g')

eco-synth: $(ECO_FLOW)/synth/unfolder_chip.v

# These call the flow's own recipes with FLOW_BUILD pointed at the changed
# layout, where the flow's rules take over.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))

# synthesis of the patched RTL, the reference of the equivalence check
$(ECO_FLOW)/synth/unfolder_chip.v: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) SYNTH_FILES="$(ECO_SYNTH_FILES)" $@

# GDS and final timing of the changed layout, by the base's own recipes, which
# decide by their stamps what to run again
eco-gds: eco-layout
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/def/6_final.def $(ECO_FLOW)/gds/unfolder_chip.gds

eco-final-timing: eco-layout
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/def/6_final.def TIMING_NETS='eco_*' final-timing

endif

eco: eco-synth eco-gds eco-final-timing

# Hand-off views of release 1.1, written by the flow's own recipes
.PHONY: handoff
handoff: eco
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/def/6_final.def handoff-views

# Sign-off of release 1.1 and the project's checks on its layout
signoff-1.1: base eco
	@status=0; \
	signoff run signoff/$(ECO_SIGNOFF).toml -j 8 || status=1; \
	$(MAKE) --no-print-directory checks-1.1 || status=1; \
	exit $$status

checks-1.1:
	$(MAKE) --no-print-directory checks CHECKS_FLOW=$(ECO_FLOW) SIGNOFF_RUN=$(ECO_SIGNOFF)

# Picture of the change's nets around the spares, for the record
eco-picture: runs/eco_change.png
runs/eco_change.png: $(ECO_FLOW)/def/6_final.def eco/picture.tcl
	printf 'source eco/picture.tcl\nexit\n' > $(ECO_BUILD)/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  DEF_FILE=$< IMAGE_FILE=$@ $(OPENROAD) -gui -no_splash -threads 4 $(ECO_BUILD)/picture.tcl > $(ECO_BUILD)/picture.log 2>&1
	convert $@ -colors 32 PNG8:$@
