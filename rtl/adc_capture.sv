// Captures both ADC samples and the timestamp sync at the pads and carries them
// into the core clock domain through an asynchronous FIFO. The core side takes
// at most one entry every second cycle, which matches the ADC rate exactly, so
// the FIFO level stays where the clock phase put it after reset.
module adc_capture (
  input  logic        scan_en,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [11:0] adc_hg,
  input  logic [11:0] adc_lg,
  input  logic        ts_sync,
  input  logic        clk,
  input  logic        rst_n,
  output logic        sample_valid,
  output logic [11:0] sample_hg,
  output logic [11:0] sample_lg,
  output logic        sample_sync,
  output logic        fifo_overflow
);

  logic [11:0] captured_hg;
  logic [11:0] captured_lg;
  logic        captured_valid;
  logic        captured_mark;
  logic        sync_level;
  logic        sync_level_q;
  logic        fifo_full;
  logic        overflow;
  logic        fifo_empty;
  logic        pop;
  logic [24:0] fifo_read_data;

  // Pad registers
  always_ff @(posedge adc_clk) begin
    captured_hg <= adc_hg;
    captured_lg <= adc_lg;
  end

  // Sync mark
  synchronizer u_ts_sync (
    .clk(adc_clk),
    .rst_n(adc_rst_n),
    .data_in(ts_sync),
    .data_out(sync_level)
  );

  // The rising edge leaves the synchronizer one edge after ts_sync is first
  // seen high, so the mark goes with the sample captured one edge later (n + 2).
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      captured_valid <= 1'b0;
      sync_level_q <= 1'b0;
      captured_mark <= 1'b0;
      overflow <= 1'b0;
    end else begin
      captured_valid <= 1'b1;
      sync_level_q <= sync_level;
      captured_mark <= sync_level & ~sync_level_q;
      if (captured_valid && fifo_full) begin
        overflow <= 1'b1;
      end
    end
  end

  // Crossing
  async_fifo #(
    .WIDTH(25)
  ) u_fifo (
    .scan_en(scan_en),
    .write_clk(adc_clk),
    .write_rst_n(adc_rst_n),
    .write_enable(captured_valid),
    .write_data({captured_hg, captured_lg, captured_mark}),
    .full(fifo_full),
    .read_clk(clk),
    .read_rst_n(rst_n),
    .read_enable(pop),
    .read_data(fifo_read_data),
    .empty(fifo_empty)
  );

  // Core side, one entry every second cycle
  assign pop = ~fifo_empty & ~sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sample_hg <= fifo_read_data[24:13];
      sample_lg <= fifo_read_data[12:1];
      sample_sync <= fifo_read_data[0];
    end
  end

  synchronizer u_overflow_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(overflow),
    .data_out(fifo_overflow)
  );

endmodule
