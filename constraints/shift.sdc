# unfolder_chip, scan shift and capture

# Clock
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
# test_mode high puts the ADC and SPI domains on clk through the clock muxes
# and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that shift and capture are timed together at
# 25 MHz. Held high, capture paths between the muxed domains (the ADC FIFO,
# the SPI holding registers) would have a hold check in neither mode.

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester ports on clk
set clocked_inputs [get_ports {adc_hg[*] adc_lg[*] spi_mosi spi_cs_n scan_en scan_in[*]}]
set_input_delay -clock clk -min 0.0 $clocked_inputs
set_input_delay -clock clk -max 2.0 $clocked_inputs
set clocked_outputs [get_ports {busy link_clk spi_miso}]
set_output_delay -clock clk -min 0.0 $clocked_outputs
set_output_delay -clock clk -max 2.0 $clocked_outputs

# Scan outputs, valid 12 ns after the clk edge at the pad
set link_data [get_ports {link_data[*]}]
set_output_delay -clock clk -min 0.0 $link_data
set_output_delay -clock clk -max 28.0 $link_data

# Asynchronous inputs
# veto, ts_sync and link_ready pass two-flop synchronizers, and rst_n drives
# every asynchronous reset straight from the pad. The input delay gives their
# first stages a clocked arrival. A maximum delay of one functional core period then
# replaces the setup check, and the hold check is dropped.
set async_inputs [get_ports {rst_n ts_sync veto link_ready}]
set_input_delay -clock clk -min 0.0 $async_inputs
set_input_delay -clock clk -max 2.0 $async_inputs
set_max_delay -ignore_clock_latency 6.25 -from $async_inputs
set_false_path -hold -from $async_inputs

# spi_cs_n also feeds the SPI select synchronizer, whose first stage samples it
# asynchronously in operation. Scan patterns hold spi_cs_n steady, as the other
# asynchronous inputs above, and the scan shift simulation ties it high, so that
# path is timed as theirs: one core period in place of setup, and no hold check.
# The SPI shift logic keeps both checks.
set select_sync [get_pins {u_core.u_spi_slave.u_select_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 6.25 -from [get_ports spi_cs_n] -to $select_sync
set_false_path -hold -from [get_ports spi_cs_n] -to $select_sync
