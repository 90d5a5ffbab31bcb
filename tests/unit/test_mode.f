-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/unfolder_pkg.sv
rtl/adc_capture.sv
rtl/async_fifo.sv
rtl/baseline.sv
rtl/bist_collar.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/coefficient_store.sv
rtl/crc16.sv
rtl/front_end.sv
rtl/hit_writer.sv
rtl/level_stretcher.sv
rtl/link_framer.sv
rtl/memory_bist.sv
rtl/output_buffer.sv
rtl/register_file.sv
rtl/reset_synchronizer.sv
rtl/scan_out_mux.sv
rtl/solver.sv
rtl/solver_adder_tree.sv
rtl/solver_control.sv
rtl/solver_kernel.sv
rtl/solver_lane.sv
rtl/solver_projection.sv
rtl/solver_ring.sv
rtl/spi_shift_logic.sv
rtl/spi_slave.sv
rtl/sram_256x16.sv
rtl/sram_256x32.sv
rtl/sram_512x16.sv
rtl/sram_64x64.sv
rtl/sram_port.sv
rtl/stitcher.sv
rtl/synchronizer.sv
rtl/table_store.sv
rtl/trigger.sv
rtl/unfolder_core.sv
rtl/waveform_store.sv
rtl/window_queue.sv
tests/unit/test_mode_tb.sv
