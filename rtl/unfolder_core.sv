module unfolder_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic [11:0] adc_hg,
  input  logic [11:0] adc_lg,
  input  logic        ts_sync,
  input  logic        veto,
  output logic        busy,
  output logic [3:0]  link_data,
  output logic        link_clk,
  input  logic        link_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in
);

  // Clocks and resets
  logic adc_clock;
  logic spi_clock;
  logic core_rst_n;
  logic adc_rst_n;

  clock_mux u_adc_clock_mux (
    .clock0(adc_clk),
    .clock1(clk),
    .select(test_mode),
    .clock_out(adc_clock)
  );

  clock_mux u_spi_clock_mux (
    .clock0(spi_sclk),
    .clock1(clk),
    .select(test_mode),
    .clock_out(spi_clock)
  );

  reset_synchronizer u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_synchronizer u_adc_reset (
    .clk(adc_clock),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(adc_rst_n)
  );

  // Settings and status
  logic        trigger_enable;
  logic [2:0]  set_select;
  logic [7:0]  chip_address;
  logic [15:0] threshold;
  logic [11:0] saturation_level;
  logic [11:0] gain_ratio;
  logic [3:0]  pretrigger;
  logic [3:0]  baseline_shift;
  logic [7:0]  baseline_holdoff;
  logic [15:0] baseline_stuck;
  logic        clear_counters;
  logic        store_full;
  logic        fifo_overflow;
  logic        baseline_settled;
  logic [11:0] mean_hg;
  logic [11:0] mean_lg;
  logic [unfolder_pkg::SLOT_COUNT_BITS-1:0] stored_windows;
  logic [15:0] dropped_windows;
  logic [7:0]  sets_stored;
  logic [2:0]  active_set;
  logic        solver_active;
  logic [15:0] solved_windows;
  logic [7:0]  update_cycles_max;
  logic [15:0] window_cycles_max;
  logic [15:0] sent_frames;

  // Memory test
  logic        bist_start;
  logic [3:0]  bist_start_inject;
  logic        bist_running;
  logic [3:0]  bist_inject;
  logic [15:0] bist_status;
  logic [unfolder_pkg::BIST_MACROS-1:0] bist_fail;
  logic        chip_idle;
  logic        window_writing;
  logic        buffer_empty;
  logic        link_idle;
  unfolder_pkg::bist_command_t bist_command;

  // ADC capture and crossing
  logic        sample_valid;
  logic [11:0] sample_hg;
  logic [11:0] sample_lg;
  logic        sample_sync;

  adc_capture u_adc_capture (
    .scan_en(scan_en),
    .adc_clk(adc_clock),
    .adc_rst_n(adc_rst_n),
    .adc_hg(adc_hg),
    .adc_lg(adc_lg),
    .ts_sync(ts_sync),
    .clk(clk),
    .rst_n(core_rst_n),
    .sample_valid(sample_valid),
    .sample_hg(sample_hg),
    .sample_lg(sample_lg),
    .sample_sync(sample_sync),
    .fifo_overflow(fifo_overflow)
  );

  // Baseline, stitcher and trigger
  logic        wave_write;
  logic [unfolder_pkg::SLOT_BITS-1:0] wave_write_slot;
  logic [5:0]  wave_write_index;
  logic [15:0] wave_write_data;
  logic        desc_write_request;
  logic [unfolder_pkg::SLOT_BITS-1:0] desc_write_slot;
  logic [63:0] desc_write_data;
  logic        desc_write_grant;
  logic        window_available;
  logic [unfolder_pkg::SLOT_BITS-1:0] window_slot;
  logic        window_release;

  front_end u_front_end (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_hg(sample_hg),
    .sample_lg(sample_lg),
    .sample_sync(sample_sync),
    .veto(veto),
    .trigger_enable(trigger_enable & ~bist_running),
    .set_select(set_select),
    .threshold(threshold),
    .saturation_level(saturation_level),
    .gain_ratio(gain_ratio),
    .pretrigger(pretrigger),
    .baseline_shift(baseline_shift),
    .baseline_holdoff(baseline_holdoff),
    .baseline_stuck(baseline_stuck),
    .clear_counters(clear_counters),
    .wave_write(wave_write),
    .wave_write_slot(wave_write_slot),
    .wave_write_index(wave_write_index),
    .wave_write_data(wave_write_data),
    .desc_write_request(desc_write_request),
    .desc_write_slot(desc_write_slot),
    .desc_write_data(desc_write_data),
    .desc_write_grant(desc_write_grant),
    .window_available(window_available),
    .window_slot(window_slot),
    .window_release(window_release),
    .busy(store_full),
    .window_writing(window_writing),
    .stored_windows(stored_windows),
    .dropped_windows(dropped_windows),
    .sets_stored(sets_stored),
    .baseline_settled(baseline_settled),
    .mean_hg(mean_hg),
    .mean_lg(mean_lg)
  );

  // busy pad, each level held for at least 8 cycles for the board's synchronizer,
  // and high through a memory test
  level_stretcher #(
    .CYCLES(8)
  ) u_busy_stretcher (
    .clk(clk),
    .rst_n(core_rst_n),
    .level_in(store_full | bist_running),
    .level_out(busy)
  );

  // Waveform store
  logic        wave_read_request;
  logic [unfolder_pkg::SLOT_BITS-1:0] wave_read_slot;
  logic [3:0]  wave_read_quad;
  logic        wave_read_grant;
  logic [63:0] wave_read_data;
  logic        wave_read_valid;

  waveform_store u_waveform_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(wave_write),
    .write_slot(wave_write_slot),
    .write_index(wave_write_index),
    .write_data(wave_write_data),
    .read_request(wave_read_request),
    .read_slot(wave_read_slot),
    .read_quad(wave_read_quad),
    .read_grant(wave_read_grant),
    .read_data(wave_read_data),
    .read_valid(wave_read_valid),
    .bist_command(bist_command),
    .bist_fail(bist_fail[3:0])
  );

  // Coefficients and descriptors
  logic        coef_request;
  logic        coef_write;
  logic [unfolder_pkg::COEFFICIENT_ADDRESS_BITS-1:0] coef_address;
  logic [63:0] coef_write_data;
  logic [63:0] coef_read_data;
  logic        coef_read_valid;

  coefficient_store u_coefficient_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .solver_request(coef_request),
    .solver_write(coef_write),
    .solver_address(coef_address),
    .solver_write_data(coef_write_data),
    .solver_read_data(coef_read_data),
    .solver_read_valid(coef_read_valid),
    .desc_write_request(desc_write_request),
    .desc_write_slot(desc_write_slot),
    .desc_write_data(desc_write_data),
    .desc_write_grant(desc_write_grant),
    .bist_command(bist_command),
    .bist_fail(bist_fail[unfolder_pkg::BIST_COEFFICIENT_STORE])
  );

  // Kernel library and reciprocal table
  logic        kernel_read_request;
  logic [7:0]  kernel_read_address;
  logic [15:0] kernel_read_data;
  logic        kernel_read_valid;
  logic        recip_read_request;
  logic [7:0]  recip_read_address;
  logic [15:0] recip_read_data;
  logic        recip_read_valid;
  logic        kernel_host_request;
  logic        kernel_host_write;
  logic [7:0]  kernel_host_address;
  logic [15:0] kernel_host_write_data;
  logic        kernel_host_grant;
  logic [15:0] kernel_host_read_data;
  logic        kernel_host_read_valid;
  logic        recip_host_request;
  logic        recip_host_write;
  logic [7:0]  recip_host_address;
  logic [15:0] recip_host_write_data;
  logic        recip_host_grant;
  logic [15:0] recip_host_read_data;
  logic        recip_host_read_valid;

  table_store #(
    .BIST_MACRO(unfolder_pkg::BIST_KERNEL_LIBRARY)
  ) u_kernel_library (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .solver_read_request(kernel_read_request),
    .solver_read_address(kernel_read_address),
    .solver_read_data(kernel_read_data),
    .solver_read_valid(kernel_read_valid),
    .host_request(kernel_host_request),
    .host_write(kernel_host_write),
    .host_address(kernel_host_address),
    .host_write_data(kernel_host_write_data),
    .host_grant(kernel_host_grant),
    .host_read_data(kernel_host_read_data),
    .host_read_valid(kernel_host_read_valid),
    .bist_command(bist_command),
    .bist_fail(bist_fail[unfolder_pkg::BIST_KERNEL_LIBRARY])
  );

  table_store #(
    .BIST_MACRO(unfolder_pkg::BIST_RECIPROCAL_TABLE)
  ) u_reciprocal_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .solver_read_request(recip_read_request),
    .solver_read_address(recip_read_address),
    .solver_read_data(recip_read_data),
    .solver_read_valid(recip_read_valid),
    .host_request(recip_host_request),
    .host_write(recip_host_write),
    .host_address(recip_host_address),
    .host_write_data(recip_host_write_data),
    .host_grant(recip_host_grant),
    .host_read_data(recip_host_read_data),
    .host_read_valid(recip_host_read_valid),
    .bist_command(bist_command),
    .bist_fail(bist_fail[unfolder_pkg::BIST_RECIPROCAL_TABLE])
  );

  // Solver
  logic        item_valid;
  logic        item_ready;
  logic [1:0]  item_kind;
  logic [63:0] item_data;

  solver u_solver (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .window_available(window_available),
    .window_slot(window_slot),
    .window_release(window_release),
    .wave_read_request(wave_read_request),
    .wave_read_slot(wave_read_slot),
    .wave_read_quad(wave_read_quad),
    .wave_read_grant(wave_read_grant),
    .wave_read_data(wave_read_data),
    .wave_read_valid(wave_read_valid),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_write_data(coef_write_data),
    .coef_read_data(coef_read_data),
    .coef_read_valid(coef_read_valid),
    .kernel_read_request(kernel_read_request),
    .kernel_read_address(kernel_read_address),
    .kernel_read_data(kernel_read_data),
    .kernel_read_valid(kernel_read_valid),
    .recip_read_request(recip_read_request),
    .recip_read_address(recip_read_address),
    .recip_read_data(recip_read_data),
    .recip_read_valid(recip_read_valid),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_data(item_data),
    .clear_counters(clear_counters),
    .active(solver_active),
    .active_set(active_set),
    .solved_windows(solved_windows),
    .update_cycles_max(update_cycles_max),
    .window_cycles_max(window_cycles_max)
  );

  // Hit writer and output buffer
  logic        buffer_write_request;
  logic [unfolder_pkg::BUFFER_ADDRESS_BITS-1:0] buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        buffer_write_grant;
  logic        buffer_read_request;
  logic [unfolder_pkg::BUFFER_ADDRESS_BITS-1:0] buffer_read_address;
  logic        buffer_read_grant;
  logic [31:0] buffer_read_data;
  logic        buffer_read_valid;
  logic [unfolder_pkg::BUFFER_POINTER_BITS-1:0] commit_pointer;
  logic [unfolder_pkg::BUFFER_POINTER_BITS-1:0] read_pointer;

  hit_writer u_hit_writer (
    .clk(clk),
    .rst_n(core_rst_n),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_data(item_data),
    .buffer_write_request(buffer_write_request),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .buffer_write_grant(buffer_write_grant),
    .commit_pointer(commit_pointer),
    .read_pointer(read_pointer),
    .empty(buffer_empty)
  );

  output_buffer u_output_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_request(buffer_write_request),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .write_grant(buffer_write_grant),
    .read_request(buffer_read_request),
    .read_address(buffer_read_address),
    .read_grant(buffer_read_grant),
    .read_data(buffer_read_data),
    .read_valid(buffer_read_valid),
    .bist_command(bist_command),
    .bist_fail(bist_fail[unfolder_pkg::BIST_OUTPUT_BUFFER])
  );

  // Link framer
  logic [3:0] link_data_functional;
  logic       link_pause;

  link_framer u_link_framer (
    .clk(clk),
    .rst_n(core_rst_n),
    .link_ready(link_ready),
    .chip_address(chip_address),
    .commit_pointer(commit_pointer),
    .read_pointer(read_pointer),
    .buffer_read_request(buffer_read_request),
    .buffer_read_address(buffer_read_address),
    .buffer_read_grant(buffer_read_grant),
    .buffer_read_data(buffer_read_data),
    .buffer_read_valid(buffer_read_valid),
    .link_data(link_data_functional),
    .link_clk(link_clk),
    .clear_counters(clear_counters),
    .sent_frames(sent_frames),
    .link_pause(link_pause),
    .idle(link_idle)
  );

  // Scan outputs share the link data pads
  for (genvar lane = 0; lane < 4; lane++) begin : gen_scan_out
    scan_out_mux u_mux (
      .functional(link_data_functional[lane]),
      .scan(scan_in[lane]),
      .test_mode(test_mode),
      .out(link_data[lane])
    );
  end

  // SPI and registers
  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  spi_slave u_spi_slave (
    .spi_clk(spi_clock),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .pad_rst_n(rst_n),
    .test_mode(test_mode),
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  register_file u_register_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .trigger_enable(trigger_enable),
    .set_select(set_select),
    .chip_address(chip_address),
    .threshold(threshold),
    .saturation_level(saturation_level),
    .gain_ratio(gain_ratio),
    .pretrigger(pretrigger),
    .baseline_shift(baseline_shift),
    .baseline_holdoff(baseline_holdoff),
    .baseline_stuck(baseline_stuck),
    .clear_counters(clear_counters),
    .busy(store_full),
    .baseline_settled(baseline_settled),
    .fifo_overflow(fifo_overflow),
    .link_pause(link_pause),
    .sets_stored(sets_stored),
    .solver_active(solver_active),
    .active_set(active_set),
    .stored_windows(stored_windows),
    .dropped_windows(dropped_windows),
    .solved_windows(solved_windows),
    .sent_frames(sent_frames),
    .update_cycles_max(update_cycles_max),
    .window_cycles_max(window_cycles_max),
    .mean_hg(mean_hg),
    .mean_lg(mean_lg),
    .kernel_request(kernel_host_request),
    .kernel_write(kernel_host_write),
    .kernel_address(kernel_host_address),
    .kernel_write_data(kernel_host_write_data),
    .kernel_grant(kernel_host_grant),
    .kernel_read_data(kernel_host_read_data),
    .kernel_read_valid(kernel_host_read_valid),
    .recip_request(recip_host_request),
    .recip_write(recip_host_write),
    .recip_address(recip_host_address),
    .recip_write_data(recip_host_write_data),
    .recip_grant(recip_host_grant),
    .recip_read_data(recip_host_read_data),
    .recip_read_valid(recip_host_read_valid),
    .bist_start(bist_start),
    .bist_start_inject(bist_start_inject),
    .bist_running(bist_running),
    .bist_inject(bist_inject),
    .bist_status(bist_status)
  );

  // Memory test, started only while no window is stored, written, solved or sent
  assign chip_idle = ~trigger_enable & ~window_writing & (stored_windows == '0) & ~solver_active &
                     buffer_empty & link_idle;

  memory_bist u_memory_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(bist_start),
    .start_inject(bist_start_inject),
    .chip_idle(chip_idle),
    .fail(bist_fail),
    .running(bist_running),
    .status(bist_status),
    .inject(bist_inject),
    .command(bist_command)
  );

endmodule
