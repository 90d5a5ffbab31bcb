# OpenROAD-flow-scripts settings for unfolder_chip

export DESIGN_NAME = unfolder_chip
export DESIGN_NICKNAME = unfolder_chip
export PLATFORM = ihp-sg13g2

FLOW_BUILD ?= build/flow
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE ?= constraints/func.sdc

# Pad and SRAM views come from the kit's own folders. The platform's copy of the pad
# LEF has no corner site and gives each filler an obstruction as wide as a pad.
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(KIT_DIR)/sg13g2_io/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(KIT_DIR)/sg13g2_io/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)
export CORNERS = slow fast

# Pads must never serve as buffers, and the ports sit on pads, so they get no buffers.
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# floorplan
export CORE_UTILIZATION_START = 54
# The die and core follow from the cells at the start utilization, on the same
# pads, up to the package's limit on the die area.
export DIE_MAX_AREA = 4450000
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70
export IO_LENGTH = 180
export CORE_TO_PADS = 40
# south SRAM row: five macros of 236.8 um and four channels of 8 um
export CORE_MIN_WIDTH = 1216
export PRE_FLOORPLAN_TCL = flow/core_size.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/routing_layers.tcl
export FOOTPRINT_TCL = flow/pad_ring.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# macros, rows, regions, power
# SRAM rows by instance, each listed from the west
export MACRO_SOUTH_ROW = u_core.u_waveform_store*u_bank0* u_core.u_waveform_store*u_bank1* \
                         u_core.u_waveform_store*u_bank2* u_core.u_waveform_store*u_bank3* u_core.u_kernel_library*
export MACRO_NORTH_ROW = u_core.u_coefficient_store* u_core.u_reciprocal_table*
export MACRO_EAST_EDGE = u_core.u_output_buffer*
export MACRO_CHANNEL = 8
export MACRO_HALO = 10
export MACRO_PLACEMENT_TCL = flow/macro_placement.tcl
export TAPCELL_TCL = flow/rows.tcl
export POST_TAPCELL_TCL = flow/regions.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/check_supplies.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.65
export SOLVER_RING_DENSITY = 0.63
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/check_constraints.tcl
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl

# scan chains, stitched after global placement
export PRE_RESIZE_TCL = flow/scan_stitch.tcl
export POST_RESIZE_TCL = flow/scan_relink.tcl
export SCAN_DIR = $(FLOW_BUILD)/scan

# clock tree: a trunk from the pad, then the tree builder under a skew bound
export PRE_CTS_TCL = flow/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_repair.tcl
# SRAM clock pins one buffer earlier, for the 6.25 ns reads of the coefficient
# store and output buffer. The kernel library's and reciprocal table's reads have
# over 0.3 ns to spare and the banks read in two cycles, so they keep their
# leaves: with every macro early the kernel library's clock pins were the earliest
# sinks of the scan shift mode, 0.624 ns before the SPI falling-edge registers.
export SRAM_CLOCK_EARLY = u_core.u_coefficient_store.u_sram.u_sram u_core.u_output_buffer.u_sram.u_sram
export FUNC_SDC = $(SDC_FILE)
export SHIFT_SDC = constraints/shift.sdc

# IHP's SRAM inputs need the wider hold margin
export HOLD_SLACK_MARGIN = 0.1

# routing: both modes in the repair at global route, antennas after global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = flow/timing_modes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# IHP's decap cells break M1.b, so the rows get plain fill cells alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
