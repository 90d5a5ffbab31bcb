rtl/unfolder_pkg.sv
rtl/hit_writer.sv
tests/unit/hit_writer_tb.sv
