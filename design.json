{
  "top": "unfolder_chip",
  "files": [
    "rtl/unfolder_pkg.sv",
    "rtl/adc_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/baseline.sv",
    "rtl/bist_collar.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coefficient_store.sv",
    "rtl/crc16.sv",
    "rtl/front_end.sv",
    "rtl/hit_writer.sv",
    "rtl/level_stretcher.sv",
    "rtl/link_framer.sv",
    "rtl/memory_bist.sv",
    "rtl/output_buffer.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output_16ma.sv",
    "rtl/pad_output_30ma.sv",
    "rtl/pad_supply_iovdd.sv",
    "rtl/pad_supply_iovss.sv",
    "rtl/pad_supply_vdd.sv",
    "rtl/pad_supply_vss.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/scan_out_mux.sv",
    "rtl/solver.sv",
    "rtl/solver_adder_tree.sv",
    "rtl/solver_control.sv",
    "rtl/solver_kernel.sv",
    "rtl/solver_lane.sv",
    "rtl/solver_projection.sv",
    "rtl/solver_ring.sv",
    "rtl/spi_shift_logic.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_port.sv",
    "rtl/stitcher.sv",
    "rtl/synchronizer.sv",
    "rtl/table_store.sv",
    "rtl/trigger.sv",
    "rtl/unfolder_chip.sv",
    "rtl/unfolder_core.sv",
    "rtl/waveform_store.sv",
    "rtl/window_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "adc_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "unfolder_tb",
    "files": [
      "tb/unfolder_tb_pkg.sv",
      "tb/spi_master.sv",
      "tb/adc_source.sv",
      "tb/link_monitor.sv",
      "tb/unfolder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stitch +seed=2",
      "+test=spi +seed=3",
      "+test=link_pause +seed=4",
      "+test=reload +seed=5",
      "+test=full_store +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets_spi +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=baseline +seed=9",
      "+test=trigger +seed=10",
      "+test=busy +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/unfolder_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "window_cycles_over_bound",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
