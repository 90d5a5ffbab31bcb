rtl/unfolder_pkg.sv
rtl/solver_lane.sv
tests/unit/solver_lane_tb.sv
