// Coefficient store: solver accesses and descriptor writes against a model of every word, macro pins included
`timescale 1ns / 1ps
module coefficient_store_tb;

  import unfolder_pkg::SLOTS;

  localparam realtime HALF = 4.1665ns;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COEFFICIENT_WORDS = 32;

  // The kit has 64-bit macros of 64 and 256 words, and the descriptors of
  // the derivative need 96.
  localparam int WORDS = SLOTS > 32 ? 256 : 64;
  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int LAPS = 3;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    solver_request = 1'b0;
  logic                    solver_write = 1'b0;
  logic [ADDRESS_BITS-1:0] solver_address = '0;
  logic [63:0]             solver_write_data = '0;
  logic [63:0]             solver_read_data;
  logic                    solver_read_valid;
  logic                    desc_write_request = 1'b0;
  logic [SLOT_BITS-1:0]    desc_write_slot = '0;
  logic [63:0]             desc_write_data = '0;
  logic                    desc_write_grant;

  // The memory test stays idle here
  logic bist_fail;

  coefficient_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .solver_request(solver_request),
    .solver_write(solver_write),
    .solver_address(solver_address),
    .solver_write_data(solver_write_data),
    .solver_read_data(solver_read_data),
    .solver_read_valid(solver_read_valid),
    .desc_write_request(desc_write_request),
    .desc_write_slot(desc_write_slot),
    .desc_write_data(desc_write_data),
    .desc_write_grant(desc_write_grant),
    .bist_command('0),
    .bist_fail(bist_fail)
  );

  always #(HALF) clk = ~clk;

  int errors = 0;

  // Only the first few reports of each check are printed, so that one
  // failure cannot hide the others.
  int reported[string];

  task automatic fail(input string check, input string message);
    errors++;
    if (!reported.exists(check)) reported[check] = 0;
    reported[check]++;
    if (reported[check] <= 3) begin
      $error("coefficient_store: %s at %0t", message, $realtime);
    end
  endtask

  // Macro pins
  wire                    macro_men = dut.u_sram.u_sram.A_MEN;
  wire                    macro_wen = dut.u_sram.u_sram.A_WEN;
  wire                    macro_ren = dut.u_sram.u_sram.A_REN;
  wire [ADDRESS_BITS-1:0] macro_address = dut.u_sram.u_sram.A_ADDR;
  wire [63:0]             macro_din = dut.u_sram.u_sram.A_DIN;

  // Model. Accesses reach the macro in the order they are taken, so a write
  // changes the model at once and a read returns the model's word at its
  // request. A descriptor of slot s belongs in word SLOTS + s.
  typedef struct {
    bit                    valid;
    bit                    write;
    bit                    descriptor;
    logic [SLOT_BITS-1:0]  slot;
    logic [ADDRESS_BITS-1:0] address;
    logic [63:0]           data;
  } access_t;

  typedef struct {
    bit                    valid;
    logic [ADDRESS_BITS-1:0] address;
    logic [63:0]           word;
    bit                    known;
  } read_t;

  logic [63:0] memory[WORDS];
  bit          known[WORDS];
  access_t     taken = '{valid: 1'b0, default: '0};
  read_t       pipe[3];

  int solver_reads = 0;
  int solver_writes = 0;
  int checked_reads = 0;
  int descriptors = 0;
  int held_back = 0;
  int descriptor_beside_read = 0;
  int read_after_descriptor = 0;
  int last_descriptors = 0;
  int slot_wraps = 0;
  bit last_was_final_slot = 1'b0;
  int last_slot_written = -1;
  int words_written[WORDS];
  int words_checked[WORDS];

  initial begin
    foreach (pipe[stage]) pipe[stage].valid = 1'b0;
    foreach (known[word]) known[word] = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // the arbiter
      if (desc_write_grant !== (desc_write_request && !solver_request)) begin
        fail("grant", $sformatf("desc_write_grant %b with descriptor request %b and solver request %b",
                       desc_write_grant, desc_write_request, solver_request));
      end
      if (desc_write_request && solver_request) held_back++;

      for (int stage = 2; stage > 0; stage--) pipe[stage] = pipe[stage - 1];
      pipe[0].valid = 1'b0;
      taken.valid = 1'b0;

      if (solver_request) begin
        taken = '{valid: 1'b1, write: solver_write, descriptor: 1'b0, slot: '0,
                  address: solver_address, data: solver_write_data};
        if (solver_write) begin
          solver_writes++;
        end else begin
          solver_reads++;
          pipe[0] = '{valid: 1'b1, address: solver_address, word: memory[solver_address],
                      known: known[solver_address]};
          if (desc_write_request && solver_address < COEFFICIENT_WORDS) descriptor_beside_read++;
        end
      end else if (desc_write_request) begin
        taken = '{valid: 1'b1, write: 1'b1, descriptor: 1'b1, slot: desc_write_slot,
                  address: ADDRESS_BITS'(SLOTS + desc_write_slot), data: desc_write_data};
        descriptors++;
        if (desc_write_slot == SLOT_BITS'(SLOTS - 1)) last_descriptors++;
        if (last_was_final_slot && desc_write_slot == '0) slot_wraps++;
        last_was_final_slot = desc_write_slot == SLOT_BITS'(SLOTS - 1);
        last_slot_written = int'(desc_write_slot);
      end

      if (taken.valid && taken.write) begin
        memory[taken.address] = taken.data;
        known[taken.address] = 1'b1;
        words_written[taken.address]++;
      end
    end
  end

  // Pins and read data in the middle of each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (macro_men !== taken.valid) begin
        fail("enable", $sformatf("A_MEN %b, %s", macro_men, taken.valid ? "access taken" : "no access"));
      end
      if (macro_wen !== (taken.valid && taken.write) || macro_ren !== (taken.valid && !taken.write)) begin
        fail("direction", $sformatf("A_WEN %b A_REN %b", macro_wen, macro_ren));
      end
      if (taken.valid && macro_address !== taken.address) begin
        if (taken.descriptor) begin
          fail("descriptor address", $sformatf("descriptor of slot %0d written at word %0d, word %0d expected", taken.slot,
                         macro_address, taken.address));
        end else begin
          fail("solver address", $sformatf("A_ADDR %0d, solver access to word %0d", macro_address, taken.address));
        end
      end
      if (taken.valid && taken.write && macro_din !== taken.data) begin
        fail("data pins", $sformatf("A_DIN %h, %h expected", macro_din, taken.data));
      end

      if (solver_read_valid !== pipe[2].valid) begin
        fail("read valid", $sformatf("solver_read_valid %b, %s", solver_read_valid,
                       pipe[2].valid ? "read 3 cycles ago" : "no read 3 cycles ago"));
      end
      if (pipe[2].valid && pipe[2].known) begin
        checked_reads++;
        words_checked[pipe[2].address]++;
        if (solver_read_data !== pipe[2].word) begin
          fail("read word", $sformatf("word %0d reads %h, %h expected", pipe[2].address, solver_read_data, pipe[2].word));
        end
      end
    end
  end

  // Solver side
  task automatic solver(input bit request, input bit write, input int address);
    @(negedge clk);
    solver_request <= request;
    solver_write <= write;
    solver_address <= ADDRESS_BITS'(address);
    solver_write_data <= {$urandom, $urandom};
  endtask

  task automatic solver_idle();
    solver(1'b0, 1'b0, 0);
  endtask

  // Descriptor side, as the trigger drives it: a request is held until its
  // grant, and the next may follow in the cycle after.
  bit desc_running = 1'b0;
  int desc_count = 0;
  int desc_gap = 3;

  always @(posedge clk) begin
    if (rst_n && desc_write_request && desc_write_grant) begin
      desc_write_request <= 1'b0;
    end else if (rst_n && desc_running && !desc_write_request && desc_count > 0 && $urandom_range(desc_gap) == 0) begin
      desc_write_request <= 1'b1;
      desc_write_slot <= SLOT_BITS'(desc_write_slot + 1);
      desc_write_data <= {$urandom, $urandom};
      desc_count--;
    end
  end

  task automatic descriptors_of_every_slot(input int laps);
    desc_count = laps * SLOTS;
    desc_running = 1'b1;
  endtask

  task automatic wait_descriptors();
    while (desc_count > 0 || desc_write_request) solver_idle();
    desc_running = 1'b0;
  endtask

  // Every word read in order, the last word followed by word 0
  task automatic read_every_word();
    for (int word = 0; word < WORDS; word++) solver(1'b1, 1'b0, word);
    solver(1'b1, 1'b0, 0);
    repeat (4) solver_idle();
  endtask

  // The solver's own pattern: read ahead and write back within the
  // coefficient words, with descriptor words read now and then.
  task automatic solver_work(input int cycles, input int busy);
    int word = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int choice = $urandom_range(99);
      if (choice >= busy) begin
        solver_idle();
      end else if (choice < busy / 10) begin
        int slot = $urandom_range(SLOTS - 1);
        if (last_slot_written >= 0 && $urandom_range(1)) begin
          slot = last_slot_written;
          read_after_descriptor++;
        end
        solver(1'b1, 1'b0, SLOTS + slot);
      end else if (choice < busy / 2) begin
        solver(1'b1, 1'b1, word);
        word = (word + 1) % COEFFICIENT_WORDS;
      end else begin
        solver(1'b1, 1'b0, $urandom_range(3) == 0 ? $urandom_range(COEFFICIENT_WORDS - 1) : word);
      end
    end
  endtask

  initial begin
    desc_write_slot = SLOT_BITS'(SLOTS - 1);
    repeat (3) @(posedge clk);
    #(1ns) rst_n = 1'b1;

    // every word written, then read back
    for (int word = 0; word < WORDS; word++) solver(1'b1, 1'b1, word);
    read_every_word();

    // descriptors of every slot while the solver works on the coefficient
    // words, first with gaps, then with the solver busy most cycles
    descriptors_of_every_slot(1);
    solver_work(20 * SLOTS, 40);
    wait_descriptors();
    read_every_word();

    desc_gap = 0;
    descriptors_of_every_slot(LAPS);
    solver_work(60 * SLOTS, 90);
    wait_descriptors();
    read_every_word();

    foreach (words_checked[word]) begin
      if (words_written[word] == 0 || words_checked[word] < 3) begin
        fail("word coverage", $sformatf("word %0d written %0d times and checked %0d times", word, words_written[word], words_checked[word]));
      end
    end
    if (descriptors != (LAPS + 1) * SLOTS || last_descriptors != LAPS + 1 || slot_wraps != LAPS
        || held_back < 10 * SLOTS || descriptor_beside_read < 2 * SLOTS || read_after_descriptor < SLOTS) begin
      fail("coverage", $sformatf("too little covered: %0d descriptors, %0d of the last slot, %0d slot wraps, %0d cycles held back by the solver, %0d of them beside a coefficient read, %0d reads of the descriptor last written",
                     descriptors, last_descriptors, slot_wraps, held_back, descriptor_beside_read, read_after_descriptor));
    end
    $display("coefficient_store: %0d words written and read back, %0d descriptors of %0d slots at words %0d to %0d (%0d laps, held back by the solver for %0d cycles, %0d of them beside a coefficient read), %0d solver reads (%0d checked, %0d of the descriptor last written), %0d solver writes",
             WORDS, descriptors, SLOTS, SLOTS, 2 * SLOTS - 1, LAPS + 1, held_back, descriptor_beside_read,
             solver_reads, checked_reads, read_after_descriptor, solver_writes);
    if (errors == 0) begin
      $display("coefficient_store: PASS");
    end else begin
      $error("coefficient_store: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
