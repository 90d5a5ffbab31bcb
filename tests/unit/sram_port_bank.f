-DFUNCTIONAL
-DSRAM_PORT_BANK
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
tests/power/cells.sv
rtl/unfolder_pkg.sv
rtl/clock_gate.sv
rtl/bist_collar.sv
rtl/sram_port.sv
rtl/sram_512x16.sv
tests/unit/sram_port_tb.sv
