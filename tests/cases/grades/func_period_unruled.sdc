# unfolder_chip, functional mode
# Bad case for make check-grades-bad: the bound on busy is written in a form that no rule of the script replaces.

# Clocks
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name adc_clk -period 12.5 [get_ports adc_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# Forwarded link clock, clk divided by 2 in the framer's output register
create_generated_clock -name link_clk -source [get_ports clk] -divide_by 2 [get_ports link_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mission mode
# test_mode is static and low in operation, so the clock muxes pass adc_clk
# and spi_sclk and the reset synchronizers are in use. scan_en acts only in
# test mode and is held low with it.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ADC data, changing 0 to 1.5 ns after the falling edge of adc_clk
set adc_data [get_ports {adc_hg[*] adc_lg[*]}]
set_input_delay -clock adc_clk -clock_fall -min 0.0 $adc_data
set_input_delay -clock adc_clk -clock_fall -max 1.5 $adc_data

# SPI
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_input_delay -clock spi_sclk -max 2.0 $spi_inputs
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -max 2.0 [get_ports spi_miso]

# Core clock ports
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -max 2.0 [get_ports {scan_in[*]}]

# The output delay keeps the forwarded clock's port from being listed as an
# unconstrained endpoint. Sign-off times no data path to a clock's own source,
# and the pad path of link_clk is part of the link_data checks, which count
# from the link_clk port.
set_output_delay -clock clk -min 0.0 [get_ports link_clk]
set_output_delay -clock clk -max 2.0 [get_ports link_clk]

# Link
set link_data [get_ports {link_data[*]}]
set_output_delay -clock link_clk -min -2.0 $link_data
set_output_delay -clock link_clk -max 2.0 $link_data

# link_data changes only on the clk edge at which link_clk falls, which the
# testbench asserts. The clk edge that raises link_clk launches nothing, so the
# hold check moves one clk period on, to the next falling edge of link_clk.
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to $link_data

# Waveform reads
# The 512x16 macros need more than one period from clock to read data at the
# slow corner, so each bank is read in two cycles. The macro is never read in
# the cycle after a read, and the read data register beside it loads only at
# the second edge after the read, which the waveform store's own bench under
# tests/ asserts. The hold check stays at the launch edge. Synthesis keeps the
# hierarchy, so there the names take slashes.
if {[info exists ::synthesis] && $::synthesis} {
  set wave_macros [get_cells {u_core/u_waveform_store/u_bank*/u_sram}]
  set wave_read_data [get_cells {u_core/u_waveform_store/u_bank*/u_port/read_data*}]
} else {
  set wave_macros [get_cells {u_core.u_waveform_store.u_bank*.u_sram}]
  set wave_read_data [get_cells {u_core.u_waveform_store.u_bank*.u_port.read_data*}]
}
set_multicycle_path -setup 2 -from $wave_macros -to $wave_read_data
set_multicycle_path -hold 1 -from $wave_macros -to $wave_read_data

# Asynchronous inputs
# veto, ts_sync and link_ready pass two-flop synchronizers, and rst_n is
# released by one in each domain. The input delay gives their first stages a
# clocked arrival. A maximum delay of one core period then replaces the
# setup check, and the hold check is dropped.
set async_inputs [get_ports {rst_n ts_sync veto link_ready}]
set_input_delay -clock clk -min 0.0 $async_inputs
set_input_delay -clock clk -max 2.0 $async_inputs
set_max_delay -ignore_clock_latency 6.25 -from [get_ports {ts_sync veto link_ready}]
set_false_path -hold -from [get_ports {ts_sync veto link_ready}]

# Synthesis turns register enables into clock gates only behind a reset that
# it can time, and it keeps the logic of a port under case analysis. So it
# reads rst_n as a plain input, and test_mode and scan_en with an input delay.
# The layout and sign-off read the exceptions.
if {[info exists ::synthesis] && $::synthesis} {
  set_input_delay -clock clk -min 0.0 [get_ports {test_mode scan_en}]
  set_input_delay -clock clk -max 2.0 [get_ports {test_mode scan_en}]
} else {
  set_max_delay -ignore_clock_latency 6.25 -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# busy
# The board synchronizes busy, which holds each level for at least 8 clk
# cycles, so the pad is not timed against a clock edge. One core period from
# its register bounds the path instead, with no hold check.
set_max_delay 6.25 -to [get_ports busy]
set_false_path -hold -to [get_ports busy]

# Clock domain crossings
# clk, adc_clk and spi_sclk are asynchronous. Every path between them ends in
# a synchronizer, or starts at a Gray-coded FIFO pointer or a holding register
# that stays stable while the other side samples it. Each is bounded by one
# core period, with no hold check.
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
