# The derivative's layout and SRAMs, which its sign-off and the extra rules judge

[files]
synth = "$build/synth/unfolder_chip_w64.v"
def = "$build/def/6_final.def"
gds = "$build/gds/unfolder_chip_w64.gds"

# SRAMs: four waveform banks, kernel library and reciprocal table, coefficient
# store, output buffer
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
