# unfolder_chip, scan shift and capture

# Clocks
# A scan-test period of 40 ns (25 MHz) returns to zero: it starts with clk low,
# every input changes 0 to 2 ns into it, the outputs are strobed at 15 ns, clk
# rises at 20 ns and falls at 30 ns. A period is therefore a rising and then a
# falling edge, the order in which the chains are stitched (the 16 falling-edge
# SPI shift flip-flops head a chain, and load and unload like the others), and
# no input changes near either edge. The tester's period starts on the edge of
# a virtual clock, which the inputs are timed from.
create_clock -name clk -period 40.0 -waveform {20.0 30.0} [get_ports clk]
create_clock -name tester -period 40.0 -waveform {0.0 20.0}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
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

# Tester inputs
# Every input, the asynchronous ones included, is driven by the tester and
# changes 0 to 2 ns into the period. Each is timed with setup and hold against
# both edges of clk: it settles 18 ns before the rising and 28 ns before the
# falling edge, and holds 20 ns past the rising and 10 ns past the falling edge
# before it. rst_n, which drives the asynchronous resets, gets recovery and
# removal checks from the same delays: a reset pattern holds it low for one
# period in which clk stays low.
set tester_inputs [get_ports {adc_hg[*] adc_lg[*] spi_mosi spi_cs_n scan_en scan_in[*] rst_n ts_sync veto link_ready}]
set_input_delay -clock tester -min 0.0 $tester_inputs
set_input_delay -clock tester -max 2.0 $tester_inputs

# Outputs
# busy, link_clk and spi_miso are strobed 15 ns into the period, 5 ns before the
# rising edge: at most 35 ns after the rising edge that launched them.
set clocked_outputs [get_ports {busy link_clk spi_miso}]
set_output_delay -clock clk -min 0.0 $clocked_outputs
set_output_delay -clock clk -max 5.0 $clocked_outputs

# Scan outputs, valid 12 ns after the clk edge at the pad
set link_data [get_ports {link_data[*]}]
set_output_delay -clock clk -min 0.0 $link_data
set_output_delay -clock clk -max 28.0 $link_data
