// Clock gates of the core with scan_en high: every gate must pass every edge, whatever its enable
`timescale 1ns / 1ps
package gate_check_pkg;

  typedef enum {Off, Open, Closed} phase_t;

  phase_t phase = Off;
  string  names[$];
  int     passed_low[$];
  int     blocked_low[$];
  int     unknown[$];
  int     errors = 0;

  function automatic int register(input string name);
    names.push_back(name);
    passed_low.push_back(0);
    blocked_low.push_back(0);
    unknown.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void clear();
    foreach (names[i]) begin
      passed_low[i] = 0;
      blocked_low[i] = 0;
      unknown[i] = 0;
    end
  endfunction

endpackage

// Bound into every clock_gate. The gate's latch closes at the rising edge, so
// the value of enable and scan_en there decides whether a pulse must follow.
module gate_check (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  import gate_check_pkg::*;

  int   id;
  logic opened;
  logic enable_at_edge;
  bit   rose = 1'b0;

  initial id = register($sformatf("%m"));

  always @(posedge clk) begin
    opened = scan_en | enable;
    enable_at_edge = enable;
  end

  always @(posedge gated_clk) rose = 1'b1;

  always @(negedge clk) begin
    if (phase == Open) begin
      if (scan_en !== 1'b1) begin
        errors++;
        $error("%m: scan_en %b in the scan phase", scan_en);
      end else if (!rose) begin
        errors++;
        $error("%m: no clock pulse with scan_en high (enable %b)", enable_at_edge);
      end else if (enable_at_edge !== 1'b1) begin
        passed_low[id]++;
      end
    end else if (phase == Closed) begin
      if (opened === 1'b0) begin
        if (rose) begin
          errors++;
          $error("%m: clock pulse with enable and scan_en low");
        end else begin
          blocked_low[id]++;
        end
      end else if (opened !== 1'b1) begin
        unknown[id]++;
      end
    end
    rose = 1'b0;
  end

endmodule

bind clock_gate gate_check u_gate_check (
  .clk(clk),
  .enable(enable),
  .scan_en(scan_en),
  .gated_clk(gated_clk)
);

module test_mode_tb;

  import gate_check_pkg::*;

  localparam realtime HALF = 4.1665ns;
  localparam realtime ADC_HALF = 8.333ns;
  localparam int CYCLES = 64;

  logic       clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b0;
  logic       busy;
  logic [3:0] link_data;
  logic       link_clk;
  logic       spi_miso;

  unfolder_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_clk(adc_clk),
    .adc_hg(12'd0),
    .adc_lg(12'd0),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(4'd0)
  );

  always #(HALF) clk = ~clk;

  initial begin
    #(2.9ns);
    forever #(ADC_HALF) adc_clk = ~adc_clk;
  end

  int errors_seen = 0;

  function automatic bit contains(input string text, input string part);
    for (int c = 0; c + part.len() <= text.len(); c++) begin
      if (text.substr(c, c + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic fail(input string message);
    errors_seen++;
    $error("test_mode: %s", message);
  endtask

  // test_mode changes only in reset
  task automatic reset_into(input bit mode);
    @(negedge clk);
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = mode;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
  endtask

  // One phase of CYCLES clock cycles. With scan_en high every gate must have
  // passed edges at which its own enable was low.
  task automatic run_phase(input string label, input bit scan);
    @(negedge clk);
    scan_en = scan;
    repeat (2) @(negedge clk);
    clear();
    phase = scan ? Open : Closed;
    repeat (CYCLES) @(negedge clk);
    phase = Off;
    if (scan) begin
      int fewest = CYCLES;
      foreach (names[i]) begin
        if (passed_low[i] < CYCLES / 4) begin
          fail($sformatf("%s: %s passed only %0d edges with its enable low", label, names[i], passed_low[i]));
        end
        if (passed_low[i] < fewest) fewest = passed_low[i];
      end
      $display("test_mode: %s: %0d gates, each passed at least %0d edges with its enable low", label, names.size(), fewest);
    end else begin
      int blocking = 0;
      foreach (names[i]) blocking += blocked_low[i] > 0;
      $display("test_mode: %s: %0d of %0d gates seen blocking with their enable low", label, blocking, names.size());
      if (blocking == 0) fail($sformatf("%s: no gate ever blocked", label));
    end
  endtask

  int fifo_gates = 0;
  int queue_gates = 0;
  int bist_gates = 0;

  initial begin
    reset_into(1'b1);
    run_phase("test mode, scan_en high", 1'b1);
    run_phase("test mode, scan_en low", 1'b0);
    run_phase("test mode, scan_en high again", 1'b1);
    reset_into(1'b0);
    run_phase("operation, scan_en high", 1'b1);
    run_phase("operation, scan_en low", 1'b0);

    foreach (names[i]) begin
      fifo_gates += contains(names[i], "u_fifo.gen_entry[");
      queue_gates += contains(names[i], "u_window_queue.u_slot_gate");
      bist_gates += contains(names[i], "u_memory_bist.u_gate") || contains(names[i], "u_collar.u_gate");
    end
    if (fifo_gates != 8) fail($sformatf("%0d FIFO entry gates found, 8 expected", fifo_gates));
    if (queue_gates != 1) fail($sformatf("%0d window queue gates found, 1 expected", queue_gates));
    if (bist_gates != 9) fail($sformatf("%0d memory test gates found, 9 expected", bist_gates));

    $display("test_mode: %0d clock gates checked, %0d of them the FIFO's, %0d the window queue's and %0d the memory test's",
             names.size(), fifo_gates, queue_gates, bist_gates);
    foreach (names[i]) $display("test_mode:   %s", names[i]);
    if (errors_seen == 0 && errors == 0) begin
      $display("test_mode: PASS");
    end else begin
      $error("test_mode: FAIL, %0d errors", errors_seen + errors);
    end
    $finish;
  end

endmodule
