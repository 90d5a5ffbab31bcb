-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
rtl/unfolder_pkg.sv
tests/power/cells.sv
rtl/clock_gate.sv
rtl/bist_collar.sv
rtl/sram_port.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
rtl/output_buffer.sv
rtl/hit_writer.sv
rtl/synchronizer.sv
rtl/crc16.sv
rtl/link_framer.sv
tests/unit/output_buffer_tb.sv
