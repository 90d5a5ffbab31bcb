// Power bench: one case on the gate-level netlist, with the measurement window after setup
`timescale 1ns / 1ps
module power_tb;
  import unfolder_tb_pkg::*;
  import "DPI-C" function void power_window(input int open);

  real   period_ns = 0.0;
  real   half_ns = 0.0;
  real   adc_phase_ns = 2.9;
  string test = "workload";
  int    errors = 0;

  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b1;
  wire  [11:0] adc_hg;
  wire  [11:0] adc_lg;
  wire         ts_sync;
  wire         veto;
  wire         busy;
  wire  [3:0]  link_data;
  wire         link_clk;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;

  // The derivative's top has a name of its own
`ifdef UNFOLDER_W64
  unfolder_chip_w64
`else
  unfolder_chip
`endif
  dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_hg     (adc_hg),
    .adc_lg     (adc_lg),
    .ts_sync    (ts_sync),
    .veto       (veto),
    .busy       (busy),
    .link_data  (link_data),
    .link_clk   (link_clk),
    .link_ready (1'b1),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'h0)
  );

  spi_master spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  sample_player adc (
    .adc_clk (adc_clk),
    .adc_hg  (adc_hg),
    .adc_lg  (adc_lg),
    .ts_sync (ts_sync),
    .veto    (veto)
  );

  link_monitor link (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_clk   (link_clk),
    .link_data  (link_data),
    .link_ready (1'b1)
  );

  // Clocks
  // adc_clk toggles a fixed delay after every rising edge of clk, so it runs
  // at exactly half the core rate, as the board's shared reference gives.
  // The period has no default here. The power step passes it, so that the
  // grade of a run is always the one its stamp names.
  initial begin
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= adc_phase_ns) begin
      $display("ERROR power_tb: +period_ns=%0.3f missing or not above the adc_clk delay of %0.3f ns", period_ns,
               adc_phase_ns);
      $display("POWER BENCH FAIL");
      $fatal(1, "power bench: no usable clock period");
    end
    half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    period_ns = 2.0 * half_ns;
    link.period_ns = period_ns;
    spi.jitter_ns = 0.0;
    forever #(half_ns) clk = ~clk;
  end

  always @(posedge clk)
    #(adc_phase_ns) adc_clk = ~adc_clk;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns power_tb: %s", $realtime, message);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Setup
  // The script holds register writes and table blocks. A power case has no
  // events under traffic, so any other word is refused.
  logic [31:0] script [0:SCRIPT_WORDS - 1];

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    spi.write(address, data);
    if (address == REG_CHIP_ADDRESS)
      link.chip_address = data[7:0];
  endtask

  task automatic setup(input string name);
    int pointer = 0;
    logic [15:0] status;
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = {OP_END, 28'h0};
    $readmemh({"tests/cases/", name, ".script.hex"}, script);
    while (script[pointer][31:28] != OP_END) begin
      case (script[pointer][31:28])
        OP_WRITE: begin
          reg_write(script[pointer][22:16], script[pointer][15:0]);
          pointer++;
        end
        OP_TABLE: begin
          reg_write(REG_TABLE_ADDRESS, 16'(script[pointer][24:16]));
          for (int i = 1; i <= script[pointer][15:0]; i++)
            reg_write(REG_TABLE_DATA, script[pointer + i][15:0]);
          pointer += 1 + script[pointer][15:0];
        end
        default: begin
          fail($sformatf("%s: script word %08h is no setup", name, script[pointer]));
          return;
        end
      endcase
    end

    // the baseline has seeded on the constant input
    spi.read(REG_STATUS, status);
    if (!status[STATUS_SETTLED])
      fail($sformatf("STATUS %04h after setup, baseline not settled", status));
  endtask

  // Measurement
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  task automatic open_window();
    window_start_ns = $realtime;
    power_window(1);
  endtask

  task automatic close_window();
    window_end_ns = $realtime;
    power_window(0);
  endtask

  // frames after the end of the samples, at most one solver window each
  task automatic drain();
    int budget = (link.window_count - link.next_window + 1) * 8000;
    while (link.next_window < link.window_count && budget > 0) begin
      wait_cycles(10);
      budget -= 10;
    end
  endtask

  // The window opens after setup, when the samples start, or at the first
  // pass of the period in a looped case. The workload's window closes when
  // its last frame has arrived, and a looped case's spans its periods
  // exactly, every frame included.
  task automatic run(input string name);
    adc.load({"tests/cases/", name, ".samples.hex"});
    #0.5 rst_n = 1'b0;
    wait_cycles(16);
    #(period_ns * 3.0 / 8.0) rst_n = 1'b1;
    // reset synchronizer and spi_cs_n synchronizer
    wait_cycles(4);

    setup(name);
    link.load({"tests/cases/", name, ".windows.hex"}, 0, '0);
    adc.start();

    if (adc.loop_start >= 0) begin
      wait (adc.looping);
      open_window();
      wait (adc.done);
      close_window();
      if (link.next_window < link.window_count)
        fail($sformatf("only %0d of %0d frames inside the window", link.next_window, link.window_count));
    end else begin
      open_window();
      wait (adc.done);
      drain();
      close_window();
    end
    drain();
  endtask

  // Memory test on an idle chip: the window spans the cycles in which busy is
  // high, and the test must end with done and no fail bit.
  logic [15:0] bist_status;

  task automatic run_bist();
    #0.5 rst_n = 1'b0;
    wait_cycles(16);
    #(period_ns * 3.0 / 8.0) rst_n = 1'b1;
    wait_cycles(4);
    // busy rises while the SPI master still holds spi_cs_n high after the write
    fork
      reg_write(7'h18, 16'h0001);
      begin
        wait (busy);
        open_window();
      end
    join
    wait (!busy);
    close_window();
    spi.read(7'h19, bist_status);
    if (bist_status != 16'h0002)
      fail($sformatf("BIST_STATUS %04h after the memory test, 0002 expected", bist_status));
    $display("power: memory test of %0.0f cycles", (window_end_ns - window_start_ns) / period_ns);
  endtask

  initial begin
    real limit_us;
    #1;
    limit_us = test == "lowrate" ? 2500.0 : test == "bist" ? 2000.0 : 1200.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test, limit_us));
    finish();
  end

  task automatic finish();
    int total = errors + spi.errors + link.errors;
    $display("power window %0.3f to %0.3f ns (%0.3f us), %0d frames of %0d expected, %0d errors",
             window_start_ns, window_end_ns, (window_end_ns - window_start_ns) / 1000.0,
             link.frames, link.window_count, total);
    if (total == 0 && (test == "bist" ? link.frames == 0 : link.window_count > 0 && link.frames == link.window_count
        && link.next_window == link.window_count) && window_end_ns > window_start_ns) begin
      $display("POWER BENCH PASS");
      $finish;
    end else begin
      $display("POWER BENCH FAIL");
      $fatal(1, "%s: power bench failed", test);
    end
  endtask

  initial begin
    wait (half_ns > 0.0);
    $display("power bench: test %s, clk %0.3f ns, adc_clk %0.3f ns after the rising edge of clk", test,
             2.0 * real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0, adc_phase_ns);
    if (test == "bist")
      run_bist();
    else if (test != "workload" && test != "lowrate")
      fail($sformatf("unknown test %s", test));
    else
      run(test);
    finish();
  end

endmodule
