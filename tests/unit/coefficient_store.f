-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/unfolder_pkg.sv
tests/power/cells.sv
rtl/clock_gate.sv
rtl/bist_collar.sv
rtl/sram_port.sv
rtl/sram_64x64.sv
rtl/sram_256x64.sv
rtl/coefficient_store.sv
tests/unit/coefficient_store_tb.sv
