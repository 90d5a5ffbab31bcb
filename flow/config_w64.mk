# OpenROAD-flow-scripts settings for unfolder_chip_w64, the 64-window derivative:
# the released chip's settings, with its own SRAMs, die and macro rows

include flow/config.mk

export DESIGN_NAME = unfolder_chip_w64
export DESIGN_NICKNAME = unfolder_chip_w64
export SDC_FILE = constraints/func_120.sdc

SRAM_MACROS = RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# floorplan
export DIE_MAX_AREA = 5050000
# north SRAM row: three macros and two channels of 8 um
export CORE_MIN_WIDTH = 1275

# The banks are 336 um tall, nearly three times the tables, so the south row
# holds the banks alone and the kernel library joins the north row, where every
# macro is as tall as the next and each port strip lies at its own pin edge.
export MACRO_SOUTH_ROW = u_core.u_waveform_store*u_bank0* u_core.u_waveform_store*u_bank1* \
                         u_core.u_waveform_store*u_bank2* u_core.u_waveform_store*u_bank3*
export MACRO_NORTH_ROW = u_core.u_coefficient_store* u_core.u_reciprocal_table* u_core.u_kernel_library*

# The output buffer stands in 211 um of the east edge region's 939 um, so the
# region is sized at 0.5 over its whole height, which leaves the global density
# of 0.65 beside the buffer. At 0.65 over the whole height, global routing
# overflowed at the buffer's corners.
export EAST_EDGE_DENSITY = 0.5

# IHP's SRAM inputs need the wider hold margin, and more here: at 0.1 the
# output buffer's write data kept 0.026 ns of hold at the fast corner in final
# timing. The repair on the routed layout could not add to it, because its own
# extraction reads the scan shift setup 2.4 ns worse than final timing does and
# takes back every round that costs setup there.
export HOLD_SLACK_MARGIN = 0.15
# At 8.333 ns the reads have over a nanosecond to spare, and the SRAMs' clock pins
# on their leaves' input nets slowed those nets (0.31 ns of slew) and the branches
# below them, so that the scan shift mode's latest sinks came at 3.53 ns and its
# skew at 0.63 ns, over the 3.5 and 0.6 ns targets.
export SRAM_CLOCK_EARLY =
