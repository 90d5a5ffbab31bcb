tests/power/cells.sv
rtl/clock_gate.sv
rtl/unfolder_pkg.sv
rtl/window_queue.sv
tests/unit/window_queue_tb.sv
