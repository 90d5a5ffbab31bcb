// The current chip and release 2.0 side by side, their frames compared in order
`timescale 1ns / 1ps
module lockstep_tb;
  import unfolder_tb_pkg::*;

  real   period_ns = 6.25;
  real   adc_phase_ns = 1.3;
  string case_name = "workload";
  string case_dir = "tests/cases/";
  string mode = "plain";
  int    seed = 1;
  int    errors = 0;
  int    unknown_cycles = 0;
  int    unknown_both = 0;

  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        link_ready = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  wire  [11:0] adc_hg;
  wire  [11:0] adc_lg;
  wire         ts_sync;
  wire         veto;

  wire         busy_new;
  wire  [3:0]  link_data_new;
  wire         link_clk_new;
  wire         spi_miso_new;
  wire         busy_old;
  wire  [3:0]  link_data_old;
  wire         link_clk_old;
  wire         spi_miso_old;

  unfolder_chip u_new (
    .clk(clk), .rst_n(rst_n), .adc_clk(adc_clk), .adc_hg(adc_hg), .adc_lg(adc_lg), .ts_sync(ts_sync),
    .veto(veto), .busy(busy_new), .link_data(link_data_new), .link_clk(link_clk_new), .link_ready(link_ready),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso_new),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'h0)
  );

  r20_unfolder_chip u_old (
    .clk(clk), .rst_n(rst_n), .adc_clk(adc_clk), .adc_hg(adc_hg), .adc_lg(adc_lg), .ts_sync(ts_sync),
    .veto(veto), .busy(busy_old), .link_data(link_data_old), .link_clk(link_clk_old), .link_ready(link_ready),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso_old),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'h0)
  );

  adc_source adc (
    .adc_clk(adc_clk), .rst_n(rst_n), .adc_hg(adc_hg), .adc_lg(adc_lg), .ts_sync(ts_sync), .veto(veto)
  );

  frame_log log_new (.clk(clk), .rst_n(rst_n), .link_clk(link_clk_new), .link_data(link_data_new));
  frame_log log_old (.clk(clk), .rst_n(rst_n), .link_clk(link_clk_old), .link_data(link_data_old));

  // Clocks
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    adc.data_delay_ns = 0.7;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    #(adc_phase_ns) adc_clk = ~adc_clk;

  // rst_n and spi_cs_n see an edge at power-up
  initial begin
    #0.25 spi_cs_n = 1'b1;
    #0.25 rst_n = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns lockstep: %s", $realtime, message);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Control outputs after reset: X in the current chip where release 2.0 has none
  int cycles_since_reset = 0;

  always @(posedge clk)
    cycles_since_reset = rst_n === 1'b1 ? cycles_since_reset + 1 : 0;

  always @(negedge clk)
    if (cycles_since_reset > 0) begin
      if ($isunknown({busy_new, link_clk_new, link_data_new, spi_miso_new})) begin
        if (!$isunknown({busy_old, link_clk_old, link_data_old, spi_miso_old})) begin
          unknown_cycles++;
          if (unknown_cycles <= 5)
            fail($sformatf("unknown control output: busy %b link_clk %b link_data %b spi_miso %b, release 2.0 %b %b %b %b",
                           busy_new, link_clk_new, link_data_new, spi_miso_new, busy_old, link_clk_old, link_data_old,
                           spi_miso_old));
        end else begin
          unknown_both++;
        end
      end
    end

  // Resets of 16 clk cycles, from an odd eighth of a period after a clk edge
  function automatic int odd_eighth();
    int choices [6] = '{1, 2, 3, 5, 6, 7};
    return choices[$urandom_range(0, 5)];
  endfunction

  task automatic pulse_reset(input int eighths);
    @(posedge clk);
    #(period_ns * real'(eighths) / 8.0);
    rst_n = 1'b0;
    adc.hold();
    #(16.0 * period_ns);
    rst_n = 1'b1;
  endtask

  // SPI, mode 0 at 20 MHz, with both chips' spi_miso taken at each rising edge
  task automatic transfer(input logic [31:0] bits, input int length, output logic [31:0] data_new,
                          output logic [31:0] data_old);
    data_new = '0;
    data_old = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[length - 1];
    #25.0;
    for (int i = 0; i < length; i++) begin
      data_new = {data_new[30:0], spi_miso_new};
      data_old = {data_old[30:0], spi_miso_old};
      spi_sclk = 1'b1;
      #25.0;
      spi_sclk = 1'b0;
      spi_mosi = i + 1 < length ? bits[length - 2 - i] : 1'b0;
      if (i + 1 < length)
        #25.0;
    end
    #10.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100.0;
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] unused_new;
    logic [31:0] unused_old;
    transfer({8'h00, 1'b0, address, data}, 24, unused_new, unused_old);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value_new, output logic [15:0] value_old);
    logic [31:0] data_new;
    logic [31:0] data_old;
    transfer({1'b1, address, 8'h00, 16'h0000}, 32, data_new, data_old);
    value_new = data_new[15:0];
    value_old = data_old[15:0];
  endtask

  // Case scripts, as the chip-level testbench runs them
  logic [31:0] script [0:SCRIPT_WORDS - 1];
  int event_pointer = 0;
  int events_done = 0;

  task automatic load_table_block(input int pointer);
    reg_write(REG_TABLE_ADDRESS, 16'(script[pointer][24:16]));
    for (int i = 0; i < script[pointer][15:0]; i++)
      reg_write(REG_TABLE_DATA, script[pointer + 1 + i][15:0]);
  endtask

  task automatic setup_case();
    int pointer;
    adc.load({case_dir, case_name, ".samples.hex"});
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = {OP_END, 28'h0};
    $readmemh({case_dir, case_name, ".script.hex"}, script);
    pointer = 0;
    event_pointer = -1;
    while (script[pointer][31:28] != OP_END) begin
      case (script[pointer][31:28])
        OP_WRITE: begin
          reg_write(script[pointer][22:16], script[pointer][15:0]);
          pointer++;
        end
        OP_TABLE: begin
          load_table_block(pointer);
          pointer += 1 + script[pointer][15:0];
        end
        OP_EVENT_WRITE, OP_EVENT_TABLE: begin
          if (event_pointer < 0)
            event_pointer = pointer;
          pointer += script[pointer][31:28] == OP_EVENT_TABLE ? 1 + script[pointer][15:0] : 1;
        end
        default: begin
          fail($sformatf("bad script word %08h", script[pointer]));
          pointer++;
        end
      endcase
    end
    if (event_pointer < 0)
      event_pointer = pointer;
    events_done = 0;
  endtask

  task automatic run_events();
    while (!adc.done || adc.events_raised > events_done) begin
      wait (adc.events_raised > events_done || adc.done);
      if (adc.events_raised <= events_done)
        continue;
      if (script[event_pointer][31:28] == OP_EVENT_WRITE) begin
        reg_write(script[event_pointer][22:16], script[event_pointer][15:0]);
        event_pointer++;
      end else begin
        while (script[event_pointer][31:28] == OP_EVENT_TABLE) begin
          load_table_block(event_pointer);
          event_pointer += 1 + script[event_pointer][15:0];
        end
      end
      events_done++;
    end
  endtask

  task automatic stream_case();
    adc.start();
    fork
      run_events();
    join_none
    wait (adc.done);
    wait (events_done >= adc.events_raised);
  endtask

  // Both links idle for longer than a window takes at four lanes
  localparam int IDLE_CYCLES = 30000;

  task automatic drain();
    longint start;
    start = log_new.cycle;
    while (log_new.cycle - log_new.last_frame_cycle < IDLE_CYCLES
           || log_old.cycle - log_old.last_frame_cycle < IDLE_CYCLES
           || log_new.cycle - start < IDLE_CYCLES) begin
      wait_cycles(1000);
      if (log_new.cycle - start > 4000000) begin
        fail("links still sending after 4,000,000 cycles");
        break;
      end
    end
  endtask

  // Comparisons
  // The two releases differ in cycle timing, so only the order of frame
  // octets counts. Where the solver's speed decides which windows are
  // dropped, frames are matched by their window's timestamp instead.

  // Frames in order: within each reset's run the shorter list must begin the
  // longer one, and the last run, which is drained, must match whole.
  task automatic compare_in_order(output int matched);
    int next_new;
    int next_old;
    int epochs;
    matched = 0;
    next_new = 0;
    next_old = 0;
    epochs = log_new.epoch > log_old.epoch ? log_new.epoch : log_old.epoch;
    for (int epoch = 1; epoch <= epochs; epoch++) begin
      int count_new;
      int count_old;
      int first_new;
      int first_old;
      first_new = next_new;
      first_old = next_old;
      while (next_new < log_new.frames() && log_new.frame_epoch[next_new] == epoch)
        next_new++;
      while (next_old < log_old.frames() && log_old.frame_epoch[next_old] == epoch)
        next_old++;
      count_new = next_new - first_new;
      count_old = next_old - first_old;
      if (count_new > 0 || count_old > 0)
        $display("lockstep: reset run %0d, %0d frames of the current chip, %0d of release 2.0", epoch, count_new,
                 count_old);
      if (epoch == epochs && count_new != count_old)
        fail($sformatf("last run: %0d frames against release 2.0's %0d", count_new, count_old));
      for (int k = 0; k < count_new && k < count_old; k++) begin
        if (same_frame(first_new + k, first_old + k, 0)) begin
          matched++;
        end else begin
          fail($sformatf("run %0d frame %0d differs:\n  current     %s\n  release 2.0 %s", epoch, k,
                         log_new.show(first_new + k), log_old.show(first_old + k)));
          if (errors > 10)
            return;
        end
      end
    end
  endtask

  // Frames matched by timestamp, for cases whose drops depend on the solver
  task automatic compare_by_timestamp(output int matched);
    int only_new;
    matched = 0;
    only_new = 0;
    for (int i = 0; i < log_new.frames(); i++) begin
      int found;
      found = -1;
      for (int j = 0; j < log_old.frames() && found < 0; j++)
        if (log_old.frame_epoch[j] == log_new.frame_epoch[i] && log_old.timestamp(j) == log_new.timestamp(i))
          found = j;
      if (found < 0) begin
        only_new++;
      end else if (same_frame(i, found, 1)) begin
        matched++;
      end else begin
        fail($sformatf("window at timestamp %08h differs:\n  current     %s\n  release 2.0 %s", log_new.timestamp(i),
                       log_new.show(i), log_old.show(found)));
        if (errors > 10)
          return;
      end
    end
    $display("lockstep: %0d windows in both, %0d sent by the current chip alone, %0d by release 2.0 alone", matched,
             only_new, log_old.frames() - matched);
    if (matched == 0)
      fail("no window was sent by both chips");
  endtask

  // With drops, N(S) (octet 1), the slot (octet 2, bits 4:0), the dropped
  // flag (octet 3, bit 2) and the FCS depend on which windows were dropped.
  function automatic bit same_frame(input int frame_new, input int frame_old, input bit drops);
    int length;
    length = log_new.frame_length[frame_new];
    if (length != log_old.frame_length[frame_old])
      return 0;
    for (int i = 0; i < length; i++) begin
      byte unsigned mask;
      mask = 8'hFF;
      if (drops && (i == 1 || i >= length - 2))
        mask = 8'h00;
      if (drops && i == 2)
        mask = 8'hE0;
      if (drops && i == 3)
        mask = 8'hFB;
      if ((log_new.octet(frame_new, i) & mask) != (log_old.octet(frame_old, i) & mask))
        return 0;
    end
    return 1;
  endfunction

  // Counters of both chips at the end; in the drop cases every window opened
  // is either solved or dropped, whichever chip it met.
  task automatic compare_counters();
    logic [15:0] solved_new, solved_old, dropped_new, dropped_old, sent_new, sent_old;
    logic [15:0] stored_new, stored_old, lanes_new, lanes_old;
    reg_read(REG_SOLVED_WINDOWS, solved_new, solved_old);
    reg_read(REG_DROPPED_WINDOWS, dropped_new, dropped_old);
    reg_read(REG_SENT_FRAMES, sent_new, sent_old);
    reg_read(REG_STORED_WINDOWS, stored_new, stored_old);
    reg_read(REG_LANES, lanes_new, lanes_old);
    $display("lockstep: lanes %0d and %0d; solved %0d and %0d, dropped %0d and %0d, sent %0d and %0d, stored %0d and %0d",
             lanes_new, lanes_old, solved_new, solved_old, dropped_new, dropped_old, sent_new, sent_old, stored_new,
             stored_old);
    if (lanes_new !== lanes_old)
      fail("the chips have different lanes");
    if (stored_new !== 16'd0 || stored_old !== 16'd0)
      fail("windows left stored at the end");
    if (solved_new !== sent_new || solved_old !== sent_old)
      fail("solved and sent differ");
    if (mode == "drops" || mode == "full") begin
      if (solved_new + dropped_new !== solved_old + dropped_old)
        fail("the chips opened different numbers of windows");
    end else if (dropped_new !== dropped_old || solved_new !== solved_old) begin
      fail("the counters differ in a case without drops");
    end
  endtask

  // Runs

  task automatic run_plain();
    adc.load({case_dir, case_name, ".samples.hex"});
    pulse_reset(odd_eighth());
    #(10.0 * period_ns);
    setup_case();
    stream_case();
  endtask

  task automatic run_pause();
    bit stop;
    stop = 0;
    fork
      begin
        run_plain();
        drain();
        stop = 1;
      end
      while (!stop) begin
        int choice;
        choice = $urandom_range(0, 9);
        wait_cycles(choice == 0 ? $urandom_range(20, 300) : $urandom_range(1, 3));
        #(period_ns * real'(odd_eighth()) / 8.0);
        link_ready = 1'b0;
        wait_cycles(choice == 1 ? $urandom_range(10, 60) : $urandom_range(2, 4));
        #(period_ns * real'(odd_eighth()) / 8.0);
        link_ready = 1'b1;
      end
    join
  endtask

  // link_ready low from reset until both stores have been full for a while
  task automatic run_full();
    link_ready = 1'b0;
    adc.load({case_dir, case_name, ".samples.hex"});
    pulse_reset(odd_eighth());
    #(10.0 * period_ns);
    setup_case();
    fork
      stream_case();
      begin
        wait ((busy_new === 1'b1 && busy_old === 1'b1) || adc.done);
        wait_cycles(20000);
        #(period_ns * real'(odd_eighth()) / 8.0);
        link_ready = 1'b1;
      end
    join
  endtask

  // A reset at power-up, then three in mid-traffic, each followed by the case again
  task automatic run_resets();
    for (int step = 0; step < 4; step++) begin
      if (step == 0) begin
        adc.load({case_dir, case_name, ".samples.hex"});
        pulse_reset(odd_eighth());
      end else begin
        wait (log_new.frames_in_epoch >= 1 || log_old.frames_in_epoch >= 1);
        wait_cycles($urandom_range(0, 2000));
        @(posedge adc_clk);
        pulse_reset(8 * (step - 1) + odd_eighth());
      end
      #(4.0 * period_ns);
      setup_case();
      stream_case();
    end
  endtask

  initial begin
    int matched;
    #1;
    $display("lockstep: case %s, mode %s, seed %0d, clk %0.3f ns", case_name, mode, seed, period_ns);
    case (mode)
      "plain", "drops": run_plain();
      "pause": run_pause();
      "full": run_full();
      "resets": run_resets();
      default: fail($sformatf("unknown mode %s", mode));
    endcase
    drain();
    compare_counters();
    if (mode == "drops" || mode == "full")
      compare_by_timestamp(matched);
    else
      compare_in_order(matched);
    if (log_new.fcs_errors != 0 || log_old.fcs_errors != 0)
      fail($sformatf("frames with a bad FCS: %0d and %0d", log_new.fcs_errors, log_old.fcs_errors));
    if (log_new.unknown_nibbles != 0)
      fail($sformatf("%0d unknown nibbles on the current chip's link", log_new.unknown_nibbles));
    if (matched == 0)
      fail("no frame to compare");
    $display("lockstep: %s: %0d and %0d frames, %0d compared equal, %0d cycles with an unknown control output (%0d in both), %0d errors",
             case_name, log_new.frames(), log_old.frames(), matched, unknown_cycles, unknown_both, errors);
    if (errors == 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
