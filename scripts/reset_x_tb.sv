// Control outputs after the least reset, from an all-X start
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_HALF = 4.1665;
  localparam real ADC_HALF = 8.3335;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [11:0] adc_hg = 12'h123;
  logic [11:0] adc_lg = 12'h045;
  logic busy;
  logic [3:0] link_data;
  logic link_clk;
  logic spi_miso;
  int errors = 0;
  int samples = 0;

  unfolder_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_clk(adc_clk),
    .adc_hg(adc_hg),
    .adc_lg(adc_lg),
    .ts_sync(1'b0),
    .veto(1'b0),
    .busy(busy),
    .link_data(link_data),
    .link_clk(link_clk),
    .link_ready(1'b1),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0000)
  );

  always #(CLK_HALF) clk = ~clk;

  // adc_clk at half the core clock, with a phase of its own
  initial begin
    #1.3;
    forever #(ADC_HALF) adc_clk = ~adc_clk;
  end

  // Reset for 16 clk cycles, which also spans 8 adc_clk cycles, then released
  // away from either clock edge.
  initial begin
    #(RESET_CLK_CYCLES * 2 * CLK_HALF + 0.7);
    rst_n = 1'b1;
    $display("RESET released at %0.3f ns", $realtime);
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      check();
    end
    $display("RESULT samples %0d errors %0d", samples, errors);
    if (errors != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  task automatic check();
    samples++;
    if ($isunknown({busy, link_clk, link_data, spi_miso})) begin
      errors++;
      if (errors <= 10) begin
        $display("UNKNOWN at %0.3f ns: busy %b link_clk %b link_data %b spi_miso %b",
                 $realtime, busy, link_clk, link_data, spi_miso);
      end
    end
  endtask

endmodule
