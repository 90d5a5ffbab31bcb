-DFUNCTIONAL
tests/unit/sram_volatile_model.sv
tests/power/cells.sv
rtl/unfolder_pkg.sv
rtl/clock_gate.sv
rtl/bist_collar.sv
rtl/sram_port.sv
rtl/sram_64x64.sv
tests/unit/sram_port_tb.sv
