// Memory test sequencer and collars on the build's eight macros, with planted memory faults
`timescale 1ns / 1ps
module memory_bist_tb;

  import unfolder_pkg::*;
  import memory_bist_tb_pkg::*;

  localparam realtime HALF = 3.125ns;

  // Macro sizes of the build, by macro number
  function automatic int address_bits(input int macro);
    if (macro < 4) return WAVE_ADDRESS_BITS;
    if (macro < 6) return 8;
    if (macro == 6) return COEFFICIENT_ADDRESS_BITS;
    return BUFFER_ADDRESS_BITS;
  endfunction

  function automatic int data_bits(input int macro);
    if (macro < 6) return 16;
    if (macro == 6) return 64;
    return 32;
  endfunction

  function automatic int read_cycles(input int macro);
    return macro < 4 ? 2 : 1;
  endfunction

  function automatic int words(input int macro);
    return 2 ** address_bits(macro);
  endfunction

  // Cycles with running high: 6 + 20 W a macro, 6 + 30 W a bank, and 6 more
  function automatic int test_cycles();
    test_cycles = 6;
    for (int macro = 0; macro < MACROS; macro++) begin
      test_cycles += 6 + (read_cycles(macro) == 2 ? 30 : 20) * words(macro);
    end
  endfunction

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        start = 1'b0;
  logic [3:0]  start_inject = 4'd0;
  logic        chip_idle = 1'b1;
  logic [MACROS-1:0] fail;
  logic        running;
  logic [15:0] status;
  logic [3:0]  inject_taken;
  bist_command_t command;
  logic [MACROS-1:0] bist_enables;
  logic [MACROS-1:0] collar_clocks_on;

  always #(HALF) clk = ~clk;

  memory_bist dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .start_inject(start_inject),
    .chip_idle(chip_idle),
    .fail(fail),
    .running(running),
    .status(status),
    .inject(inject_taken),
    .command(command)
  );

  // The last test of the bench runs with the chip idle, as in production,
  // and is followed by a look at every read register
  bit idle_chip = 1'b0;
  event look_at_read_registers;
  int read_registers_looked_at = 0;

  // Macros, each with random functional requests that the test must hold off
  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
    localparam int ADDRESS_BITS = address_bits(macro);
    localparam int DATA_BITS = data_bits(macro);
    localparam int READ_CYCLES = read_cycles(macro);

    logic                    enable = 1'b0;
    logic                    write = 1'b0;
    logic [ADDRESS_BITS-1:0] address = '0;
    logic [DATA_BITS-1:0]    write_data = '0;
    logic [DATA_BITS-1:0]    read_data;
    bit                      read_last = 1'b0;

    sram_fault_wrapper #(
      .BIST_MACRO(macro),
      .ADDRESS_BITS(ADDRESS_BITS),
      .DATA_BITS(DATA_BITS),
      .READ_CYCLES(READ_CYCLES)
    ) u_wrapper (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data(write_data),
      .read_data(read_data),
      .bist_command(command),
      .bist_fail(fail[macro])
    );

    // Requests come while the command names this macro or a neighbour, which
    // spans its claim and release, and a bank gets none in the cycle after a
    // read request.
    always @(negedge clk) begin
      logic [31:0] draw;
      bit request;
      draw = $urandom;
      request = !idle_chip && 3'(command.select - 3'(macro) + 3'd1) <= 3'd2 && !read_last && draw[1:0] == 2'd0;
      enable <= request;
      write <= draw[2];
      address <= ADDRESS_BITS'(draw[31:16]);
      write_data <= {4{draw[31:16]}};
      read_last = READ_CYCLES == 2 && request && !draw[2];
    end

    // The last element read the background through the read register, which
    // keeps it until the next read: the functional test starts from it
    always @(look_at_read_registers) begin
      if (read_data !== {(DATA_BITS / 2){2'b10}}) begin
        report("read register after the test", $sformatf(" of macro %0d: %h, %h expected", macro, read_data,
                                                         {(DATA_BITS / 2){2'b10}}));
      end
      read_registers_looked_at++;
    end

    assign bist_enables[macro] = u_wrapper.u_sram.A_BIST_EN;
    assign collar_clocks_on[macro] = u_wrapper.u_collar.u_gate.enable;

    bist_pin_check #(
      .MACRO(macro),
      .ADDRESS_BITS(ADDRESS_BITS),
      .DATA_BITS(DATA_BITS),
      .READ_CYCLES(READ_CYCLES)
    ) u_check (
      .clk(clk),
      .rst_n(rst_n),
      .request(enable),
      .men(u_wrapper.u_sram.A_MEN),
      .wen(u_wrapper.u_sram.A_WEN),
      .ren(u_wrapper.u_sram.A_REN),
      .bist_en(u_wrapper.u_sram.A_BIST_EN),
      .bist_men(u_wrapper.u_sram.A_BIST_MEN),
      .bist_wen(u_wrapper.u_sram.A_BIST_WEN),
      .bist_ren(u_wrapper.u_sram.A_BIST_REN),
      .bist_address(u_wrapper.u_sram.A_BIST_ADDR),
      .bist_din(u_wrapper.u_sram.A_BIST_DIN),
      .bist_bm(u_wrapper.u_sram.A_BIST_BM),
      .read_data(read_data),
      .fail(fail[macro])
    );
  end

  // The test's clocks stop one cycle after running falls
  int idle_cycles = 0;

  always @(negedge clk) begin
    if (running !== status[0]) begin
      report("running", $sformatf(" %b, BIST_STATUS bit 0 %b", running, status[0]));
    end
    if (!rst_n || start || status[0] !== 1'b0) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles > 1 && (dut.u_gate.enable !== 1'b0 || collar_clocks_on !== '0)) begin
        report("clock on with no test", $sformatf(": sequencer %b, collars %b", dut.u_gate.enable, collar_clocks_on));
      end
    end
  end

  // Fault variants, each planted on one macro of every kind in one run
  typedef enum {Cell, Below, Above, BitUp, BitDown, TwoBitsUp} placement_t;

  typedef struct {
    fault_kind_t kind;
    bit rising;
    bit value;
    bit state;
    placement_t placement;
  } variant_t;

  variant_t variants[$];

  task automatic add_variants();
    for (int value = 0; value < 2; value++) begin
      variants.push_back('{StuckAt, 1'b0, value, 1'b0, Cell});
      variants.push_back('{Transition, value, 1'b0, 1'b0, Cell});
      variants.push_back('{OutputStuckAt, 1'b0, value, 1'b0, Cell});
      variants.push_back('{AddressNone, 1'b0, value, 1'b0, Cell});
    end
    for (int placement = Below; placement <= Above; placement++) begin
      variants.push_back('{AddressShared, 1'b0, 1'b0, 1'b0, placement_t'(placement)});
      for (int value = 0; value < 2; value++) begin
        variants.push_back('{AddressDouble, 1'b0, value, 1'b0, placement_t'(placement)});
        variants.push_back('{CouplingInversion, value, 1'b0, 1'b0, placement_t'(placement)});
        for (int forced = 0; forced < 2; forced++) begin
          variants.push_back('{CouplingIdempotent, value, forced, 1'b0, placement_t'(placement)});
          variants.push_back('{CouplingState, 1'b0, forced, value, placement_t'(placement)});
        end
      end
    end
    // neighbouring bits pulled to the same value, which only opposite values show
    for (int placement = BitUp; placement <= BitDown; placement++) begin
      for (int value = 0; value < 2; value++) begin
        variants.push_back('{CouplingState, 1'b0, value, value, placement_t'(placement)});
      end
    end
  endtask

  // Words near both ends are taken often
  function automatic int pick_low(input int macro);
    return $urandom_range(3) == 0 ? 0 : $urandom_range(words(macro) - 2);
  endfunction

  function automatic int pick_high(input int macro, input int low);
    return $urandom_range(3) == 0 ? words(macro) - 1 : $urandom_range(words(macro) - 1, low + 1);
  endfunction

  function automatic fault_t make_fault(input variant_t variant, input int macro);
    fault_t fault = '{kind: variant.kind, rising: variant.rising, value: variant.value, state: variant.state,
                      default: 0};
    int low = pick_low(macro);
    int high = pick_high(macro, low);

    fault.bit_index = $urandom_range(data_bits(macro) - 1);
    case (variant.placement)
      Cell: begin
        fault.word = $urandom_range(1) ? low : high;
      end
      Below: begin
        fault.word = high;
        fault.other_word = low;
      end
      Above: begin
        fault.word = low;
        fault.other_word = high;
      end
      TwoBitsUp: begin
        fault.word = low;
        fault.other_word = low;
        fault.bit_index = $urandom_range(data_bits(macro) - 3);
      end
      default: begin
        fault.word = low;
        fault.other_word = low;
        fault.bit_index = $urandom_range(data_bits(macro) - 2) + (variant.placement == BitDown);
      end
    endcase
    case (variant.placement)
      BitUp: fault.other_bit = fault.bit_index + 1;
      BitDown: fault.other_bit = fault.bit_index - 1;
      TwoBitsUp: fault.other_bit = fault.bit_index + 2;
      default: fault.other_bit = fault.bit_index;
    endcase
    return fault;
  endfunction

  // One test from its start to done
  int runs = 0;
  int planted_count = 0;
  int detected = 0;
  int hidden_planted = 0;
  int hidden_count = 0;

  task automatic start_test(input logic [3:0] field, input bit idle);
    @(negedge clk);
    start = 1'b1;
    start_inject = field;
    chip_idle = idle;
    @(negedge clk);
    start = 1'b0;
    chip_idle = 1'b1;
  endtask

  task automatic run_test(input string label, input logic [3:0] field, input logic [MACROS-1:0] expected_fail,
                          input bit refused = 1'b0);
    int tests_before[MACROS] = tests;
    int cycles = 0;

    inject = field;
    start_test(field, 1'b1);
    while (status[0] === 1'b1 && cycles < 2 * test_cycles()) begin
      cycles++;
      @(negedge clk);
    end
    runs++;
    if (cycles != test_cycles()) begin
      report("test length", $sformatf(" of %s: running for %0d cycles, %0d expected", label, cycles, test_cycles()));
    end
    if (status !== {expected_fail, 5'd0, refused, 2'b10}) begin
      report("status", $sformatf(" after %s: %h, %h expected", label, status, {expected_fail, 5'd0, refused, 2'b10}));
    end
    if (inject_taken !== field) begin
      report("injection field", $sformatf(" after %s: %b, %b expected", label, inject_taken, field));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (tests[macro] != tests_before[macro] + 1) begin
        report("macro tests", $sformatf(" in %s: macro %0d tested %0d times", label, macro, tests[macro] - tests_before[macro]));
      end
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic run_faults(input int number, input variant_t variant, input bit visible = 1'b1);
    int macros[4] = '{number % 4, 4 + number % 2, 6, 7};
    logic [MACROS-1:0] expected_fail = '0;
    string label;

    foreach (macros[index]) begin
      planted[macros[index]] = make_fault(variant, macros[index]);
      expected_fail[macros[index]] = visible;
    end
    label = $sformatf("the run with %s", describe(planted[macros[0]]));
    run_test(label, 4'd0, expected_fail);
    foreach (macros[index]) begin
      $display("memory_bist:   macro %0d with %s: fail bit %b", macros[index], describe(planted[macros[index]]),
               fail[macros[index]]);
      if (!visible) begin
        hidden_count += fail[macros[index]] === 1'b0;
      end else if (fail[macros[index]] === 1'b1) begin
        detected++;
      end else begin
        report("fault not detected", $sformatf(": %s on macro %0d", describe(planted[macros[index]]), macros[index]));
      end
      planted_count += visible;
      hidden_planted += !visible;
      planted[macros[index]] = NONE;
    end
  endtask

  int refused_checked = 0;

  initial begin
    #(1ns) rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(1ns) rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // a start while the chip is busy is refused and changes nothing else
    start_test(4'b1000, 1'b0);
    repeat (3) @(negedge clk);
    if (status !== 16'h0004 || bist_enables !== '0) begin
      report("start refused while busy", $sformatf(": status %h, A_BIST_EN %b", status, bist_enables));
    end

    // fault-free, injection field off, with a second start refused in the run
    fork
      run_test("the fault-free test", 4'b0101, '0, 1'b1);
      begin
        repeat (2000) @(negedge clk);
        start = 1'b1;
        start_inject = 4'b1000;
        @(negedge clk);
        start = 1'b0;
        @(negedge clk);
        if (status[2:0] !== 3'b101) report("second start", $sformatf(": status %h, refused and running expected", status));
        refused_checked++;
      end
    join
    if (refused_checked != 1) report("second start not made");

    // a reset in the March of macro 1 ends the test at once
    inject = 4'd0;
    start_test(4'd0, 1'b1);
    wait (command.select == 3'd1 && command.access);
    repeat (50) @(negedge clk);
    #(1.3ns) rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (status !== '0 || fail !== '0 || bist_enables !== '0 || inject_taken !== '0) begin
      report("reset in a test", $sformatf(": status %h, fail %b, A_BIST_EN %b", status, fail, bist_enables));
    end
    #(1.7ns) rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // the injection field raises exactly the fail bit of its macro
    for (int macro = 0; macro < MACROS; macro++) begin
      run_test($sformatf("the test injecting on macro %0d", macro), {1'b1, 3'(macro)}, MACROS'(1) << macro);
    end

    // planted faults
    add_variants();
    foreach (variants[index]) run_faults(index, variants[index]);

    // Bits two apart hold equal values in both backgrounds, so a coupling that
    // pulls one to the other's value stays hidden. No fail bit may rise.
    run_faults(1, '{CouplingState, 1'b0, 1'b1, 1'b1, TwoBitsUp}, 1'b0);
    run_faults(2, '{CouplingState, 1'b0, 1'b0, 1'b0, TwoBitsUp}, 1'b0);
    repeat (5) @(negedge clk);

    // with the chip idle, as the production test runs it, and the read
    // registers looked at after it
    idle_chip = 1'b1;
    repeat (2) @(negedge clk);
    run_test("the test with the chip idle", 4'd0, '0);
    -> look_at_read_registers;
    #(1ns);
    if (read_registers_looked_at != MACROS) begin
      report("read registers", $sformatf(": %0d of %0d looked at", read_registers_looked_at, MACROS));
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      if (claimed[macro] == 0 || released[macro] == 0) begin
        report("too little covered", $sformatf(": macro %0d, %0d requests held off in the claim cycle, %0d taken right after",
                                               macro, claimed[macro], released[macro]));
      end
      if (read_cycles(macro) == 2 && read_write_pairs[macro] < 8 * words(macro) * tests[macro]) begin
        report("read and write of one word", $sformatf(": macro %0d, %0d seen", macro, read_write_pairs[macro]));
      end
    end

    $display("memory_bist: %0d tests of %0d cycles, %0d faults planted and %0d detected, %0d of %0d hidden ones undetected, %0d compares (%0d mismatches), %s",
             runs, test_cycles(), planted_count, detected, hidden_count, hidden_planted, compares.sum(), mismatches.sum(),
             $sformatf("%0d bank reads followed by a write of the word, %0d requests held off in a claim cycle",
                       read_write_pairs.sum(), claimed.sum()));
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("memory_bist:   macro %0d: %0d words of %0d bits, %0d-cycle read, %0d tests, %0d compares",
               macro, words(macro), data_bits(macro), read_cycles(macro), tests[macro], compares[macro]);
    end
    if (errors == 0 && detected == planted_count && planted_count > 0 && hidden_count == hidden_planted) begin
      $display("memory_bist: PASS");
    end else begin
      $error("memory_bist: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
