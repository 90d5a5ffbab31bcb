# Settings that both products of one RTL share, the 32-window chip in each
# speed grade and the 64-window derivative: kit views, pad corners, board
# pins, crossings and scan. Each product names its own files and SRAMs, and
# each configuration its modes, since the functional constraints are a speed
# grade's.

# Kit views as the layout reads them: the pads' LEF, GDS and netlist come from the kit's I/O library
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# Pad views, 1.2 V core and 3.3 V I/O at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Output pads
[[timing.macro_pin]]
name = ["pad_link_data_*.u_cell/pad", "pad_link_clk.u_cell/pad", "pad_spi_miso.u_cell/pad", "pad_busy.u_cell/pad"]
reason = "the board's 10 pF is above the output pads' Liberty capacitance limit (2.1 pF at the slow corner), while their delay tables reach 15 pF (16 mA) and 30 pF (30 mA)"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.u_fifo.write_gray*", "u_core.u_adc_capture.u_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_capture.u_fifo.gen_entry*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.overflow*"]
reason = "sticky overflow flag into the STATUS register"

[[crossing]]
scheme = "synchroniser"
from = ["ts_sync", "veto", "link_ready"]
reason = "outside pins, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.u_select_sync.*"]
reason = "SPI select, synchronized into clk to arm the transfer"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.u_shift.*"]
reason = "SPI select clears the shift logic while high, and is timed against spi_sclk there"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.u_shift.write_toggle*", "u_core.u_spi_slave.u_shift.read_toggle*"]
reason = "SPI command toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.u_shift.hold_address*", "u_core.u_spi_slave.u_shift.hold_data*"]
reason = "SPI holding registers, copied on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_register_file.reg_read_data*"]
reason = "read data, in the register at most 41 clk cycles after the last rising edge of the read's first octet, since a table read waits at most 32 cycles behind the solver's kernel copy; the SPI side loads it at the falling edge after the 16th rising edge, at least 48 clk cycles after that edge at the board's clocks (spi_sclk at most 20 MHz, clk at 120 or 160 MHz), and it changes only at the next read. The testbench's table_wait test sweeps a read across the copy"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.u_shift.*"]
modes = ["func"]
reason = "the SPI shift logic and holding registers are reset from the pad. spi_sclk may run when rst_n rises, but the core ignores that transfer, since it arms only on a later falling edge of spi_cs_n"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released by a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every asynchronous reset from the pad"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops replace the functional ones after the floorplan and are stitched after placement, so the netlists are compared in mission mode, where the last flop of each chain does not reach link_data"
