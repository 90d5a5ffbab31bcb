rtl/unfolder_pkg.sv
rtl/synchronizer.sv
rtl/crc16.sv
rtl/link_framer.sv
tests/unit/link_framer_tb.sv
