// An SRAM wrapper with its sram_port against a memory model, macro pins included:
// the coefficient store's 64 x 64 with one-cycle reads, or with SRAM_PORT_BANK a
// waveform bank's 512 x 16 with two-cycle reads
`timescale 1ns / 1ps
module sram_port_tb;

  localparam realtime HALF = 4.1665ns;
  localparam int CYCLES = 20000;
`ifdef SRAM_PORT_BANK
  localparam int ADDRESS_BITS = 9;
  localparam int DATA_BITS = 16;
  localparam int READ_CYCLES = 2;
`else
  localparam int ADDRESS_BITS = 6;
  localparam int DATA_BITS = 64;
  localparam int READ_CYCLES = 1;
`endif

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [ADDRESS_BITS-1:0] address = '0;
  logic [DATA_BITS-1:0] write_data = '0;
  logic [DATA_BITS-1:0] read_data;
  logic        bist_fail;

  // The memory test stays idle here
`ifdef SRAM_PORT_BANK
  sram_512x16 dut (
`else
  sram_64x64 dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data),
    .bist_command('0),
    .bist_fail(bist_fail)
  );

  always #(HALF) clk = ~clk;

  // Macro pins
  wire        macro_men = dut.u_sram.A_MEN;
  wire        macro_wen = dut.u_sram.A_WEN;
  wire        macro_ren = dut.u_sram.A_REN;
  wire [ADDRESS_BITS-1:0] macro_address = dut.u_sram.A_ADDR;
  wire [DATA_BITS-1:0] macro_din = dut.u_sram.A_DIN;

  // Model. A request taken at an edge reaches the macro at the next edge, and
  // a read's word reaches read_data READ_CYCLES edges after that. read_stage
  // counts the edges that a read at the macro still has to wait.
  logic [DATA_BITS-1:0] memory[2 ** ADDRESS_BITS];
  bit          known[2 ** ADDRESS_BITS];
  bit          request_pending = 1'b0;
  bit          request_write;
  logic [ADDRESS_BITS-1:0] request_address;
  logic [DATA_BITS-1:0] request_data;
  bit          read_pending = 1'b0;
  int          read_stage = 0;
  bit          read_pending_known;
  logic [DATA_BITS-1:0] read_pending_word;
  bit          expected_known = 1'b0;
  logic [DATA_BITS-1:0] expected_word;
  logic [ADDRESS_BITS-1:0] pin_address;
  bit          pin_address_known = 1'b0;
  logic [DATA_BITS-1:0] pin_data;
  bit          pin_data_known = 1'b0;

  int errors = 0;
  int reads = 0;
  int writes = 0;
  int idles = 0;
  int read_after_write = 0;
  int checked_reads = 0;
  int resets_in_write = 0;
  int resets_in_read = 0;

  // The first error of each check is always reported, so that one failing
  // check cannot hide another
  int reported[string];

  task automatic fail(input string check, input string message);
    errors++;
    if (errors <= 20 || !reported.exists(check)) begin
      $error("sram_port: %s at %0t", message, $realtime);
    end
    reported[check] = 1;
  endtask

  // Reset cuts every access under way. A write that has not reached the macro
  // leaves its word unknown, since the specification leaves the contents open.
  always @(negedge rst_n) begin
    if (request_pending && request_write) begin
      known[request_address] = 1'b0;
      resets_in_write++;
    end
    if ((request_pending && !request_write) || read_pending) begin
      expected_known = 1'b0;
      resets_in_read++;
    end
    request_pending = 1'b0;
    read_pending = 1'b0;
    read_stage = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (read_stage == 1) begin
        expected_known = read_pending_known;
        expected_word = read_pending_word;
        checked_reads += read_pending_known;
      end
      read_stage = read_stage > 0 ? read_stage - 1 : 0;
      read_pending = 1'b0;
      if (request_pending && request_write) begin
        memory[request_address] = request_data;
        known[request_address] = 1'b1;
      end else if (request_pending) begin
        read_pending = 1'b1;
        read_stage = READ_CYCLES;
        read_pending_known = known[request_address];
        read_pending_word = memory[request_address];
      end
      request_pending = enable;
      if (enable) begin
        request_write = write;
        request_address = address;
        request_data = write_data;
      end
    end
    // the pin registers have no reset and load in reset too
    if (enable) begin
      pin_address = address;
      pin_address_known = 1'b1;
      if (write) begin
        pin_data = write_data;
        pin_data_known = 1'b1;
      end
    end
  end

  // Pins and read data in the middle of each cycle
  always @(negedge clk) begin
    if (macro_men !== request_pending) begin
      fail("A_MEN", $sformatf("A_MEN %b, %s", macro_men, request_pending ? "request taken" : "no request"));
    end
    if (macro_wen !== (request_pending && request_write)) begin
      fail("A_WEN", $sformatf("A_WEN %b", macro_wen));
    end
    if (macro_ren !== (request_pending && !request_write)) begin
      fail("A_REN", $sformatf("A_REN %b", macro_ren));
    end
    if (pin_address_known && macro_address !== pin_address) begin
      fail("A_ADDR", $sformatf("A_ADDR %h, last request %h", macro_address, pin_address));
    end
    if (pin_data_known && macro_din !== pin_data) begin
      fail("A_DIN", $sformatf("A_DIN %h, last write %h", macro_din, pin_data));
    end
    // the output register's enables, which hold it between reads
    if (dut.u_port.read_q !== read_pending) begin
      fail("read_q", $sformatf("read_q %b, %s", dut.u_port.read_q, read_pending ? "after a read" : "no read"));
    end
`ifdef SRAM_PORT_BANK
    if (dut.u_port.gen_two_cycle.read_wait !== (read_stage == 1)) begin
      fail("read_wait", $sformatf("read_wait %b, %s", dut.u_port.gen_two_cycle.read_wait,
                                  read_stage == 1 ? "in the second cycle of a read" : "outside a read's second cycle"));
    end
`endif
    if (expected_known && read_data !== expected_word) begin
      fail("read_data", $sformatf("read_data %h, %h expected", read_data, expected_word));
    end
    // the idle memory test leaves the port to the functional side
    if (dut.u_sram.A_BIST_EN !== 1'b0 || dut.u_sram.A_BIST_MEN !== 1'b0 || bist_fail !== 1'b0) begin
      fail("A_BIST_EN", $sformatf("A_BIST_EN %b, A_BIST_MEN %b, bist_fail %b with the memory test idle",
                     dut.u_sram.A_BIST_EN, dut.u_sram.A_BIST_MEN, bist_fail));
    end
  end

  // Stimulus
  typedef enum {Idle, Read, Write} kind_t;

  kind_t previous = Idle;
  logic [ADDRESS_BITS-1:0] previous_address;

  // A bank takes no request in the cycle after a read, as the waveform store
  // guarantees, so a read is followed by an idle cycle there
  task automatic drive(input kind_t kind, input logic [ADDRESS_BITS-1:0] where);
    if (READ_CYCLES == 2 && previous == Read && kind != Idle) begin
      drive(Idle, where);
    end
    @(negedge clk);
    enable <= kind != Idle;
    write <= kind == Write ? 1'b1 : ($urandom_range(1) == 1 && kind == Idle);
    address <= where;
    write_data <= {$urandom, $urandom};
    case (kind)
      Idle: idles++;
      Read: reads++;
      default: writes++;
    endcase
    if (kind == Read && previous == Write && where == previous_address) begin
      read_after_write++;
    end
    previous = kind;
    previous_address = where;
  endtask

  task automatic random_access();
    kind_t kind;
    logic [ADDRESS_BITS-1:0] where;
    int choice = $urandom_range(99);
    kind = choice < 35 ? Idle : (choice < 70 ? Read : Write);
    // a few addresses take most accesses, so reads often follow writes of the same word
    where = $urandom_range(3) == 0 ? ADDRESS_BITS'($urandom) : ADDRESS_BITS'($urandom_range(3));
    if (previous == Write && $urandom_range(3) == 0) begin
      kind = Read;
      where = previous_address;
    end
    drive(kind, where);
  endtask

  // Reset from a random point of the cycle, with requests still driven
  task automatic reset_pulse();
    #($urandom_range(1000, 7000) * 1ps);
    rst_n = 1'b0;
    repeat ($urandom_range(1, 3)) random_access();
    #($urandom_range(1000, 3000) * 1ps);
    rst_n = 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #(1ns) rst_n = 1'b1;

    // every word written once, then read back
    for (int word = 0; word < 2 ** ADDRESS_BITS; word++) drive(Write, ADDRESS_BITS'(word));
    for (int word = 0; word < 2 ** ADDRESS_BITS; word++) drive(Read, ADDRESS_BITS'(word));
    drive(Idle, '0);
    drive(Write, ADDRESS_BITS'(9));
    drive(Read, ADDRESS_BITS'(9));
    drive(Idle, '0);
    drive(Idle, '0);
    drive(Idle, '0);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($urandom_range(299) == 0) begin
        drive($urandom_range(1) ? Write : Read, ADDRESS_BITS'($urandom_range(3)));
        reset_pulse();
      end else begin
        random_access();
      end
    end
    drive(Idle, '0);
    repeat (4) drive(Idle, '0);

    if (read_after_write < 100 || resets_in_write == 0 || resets_in_read == 0 || checked_reads < 1000) begin
      fail("coverage", $sformatf("too little covered: %0d reads of a word just written, %0d resets in a write, %s",
                                 read_after_write, resets_in_write,
                                 $sformatf("%0d in a read, %0d reads checked", resets_in_read, checked_reads)));
    end
    $display("sram_port: %0d reads (%0d checked, %0d right after a write of the word), %0d writes, %0d idle cycles, %s",
             reads, checked_reads, read_after_write, writes, idles,
             $sformatf("resets in %0d writes and %0d reads", resets_in_write, resets_in_read));
    if (errors == 0) begin
      $display("sram_port: PASS");
    end else begin
      $error("sram_port: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
