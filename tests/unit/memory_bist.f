tests/power/cells.sv
rtl/unfolder_pkg.sv
rtl/clock_gate.sv
rtl/memory_bist.sv
rtl/bist_collar.sv
rtl/sram_port.sv
tests/unit/memory_bist_tb_pkg.sv
tests/unit/sram_fault_model.sv
tests/unit/sram_fault_wrapper.sv
tests/unit/bist_pin_check.sv
tests/unit/memory_bist_tb.sv
