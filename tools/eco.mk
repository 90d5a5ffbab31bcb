# The metal-only change of release 1.1 on release 1.0's final database, in laypnr

$(call stamp,eco_layout,$(TOOL_VERSIONS) $(THREADS),$(ECO_SCRIPT) flow/routing_layers.tcl)

eco-layout: $(ECO_FLOW)/def/6_final.def

# Only the top-level make builds it; the calls that finish the changed layout
# point FLOW_BUILD at it
ifneq ($(FLOW_BUILD),$(ECO_FLOW))

# The base must be release 1.0's own layout, or the change lands on another chip
$(ECO_FLOW)/def/6_final.def: $(HASH_DIR)/eco_layout $(DEF_DIR)/6_final.def
	@$(MAKE) --no-print-directory check-base-def
	rm -rf $(ECO_FLOW)/def $(ECO_FLOW)/db $(ECO_FLOW)/scan $(ECO_FLOW)/eco
	mkdir -p $(ECO_FLOW)/def $(ECO_FLOW)/db $(ECO_FLOW)/scan $(ECO_FLOW)/eco $(ECO_FLOW)/orfs/results/ihp-sg13g2/unfolder_chip/base
	cp $(DEF_DIR)/1_synth.def $(DEF_DIR)/2_floorplan.def $(ECO_FLOW)/def/
	cp $(FLOW_BUILD)/scan/chains.txt $(ECO_FLOW)/scan/
	BASE_DB=$(FLOW_BUILD)/db/6_final.odb ECO_DIR=$(ECO_FLOW) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(LAYPNR) -exit -no_init -threads $(THREADS) $(ECO_SCRIPT) \
	  > $(ECO_FLOW)/eco/eco.log 2>&1 || { tail -30 $(ECO_FLOW)/eco/eco.log; exit 1; }
	grep -v "^\[INFO DRT" $(ECO_FLOW)/eco/eco.log | grep "^ECO\|^  " | head -80
endif
