rtl/level_stretcher.sv
tests/unit/level_stretcher_tb.sv
