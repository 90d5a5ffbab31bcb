tests/power/cells.sv
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/async_fifo.sv
tests/unit/async_fifo_tb.sv
