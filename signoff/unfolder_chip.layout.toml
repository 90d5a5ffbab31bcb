# The 32-window chip's layout and SRAMs, which both of its speed grades judge

# Files of the build that the including configuration names in $build
[files]
synth = "$build/synth/unfolder_chip.v"
def = "$build/def/6_final.def"
gds = "$build/gds/unfolder_chip.gds"

# SRAMs: waveform banks, kernel library and reciprocal table, coefficient
# store, output buffer
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
