tests/power/cells.sv
rtl/unfolder_pkg.sv
rtl/clock_gate.sv
rtl/solver_control.sv
tests/unit/solver_control_tb.sv
