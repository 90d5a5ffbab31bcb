// One macro's memory test at its pins: entry and exit, every March cycle, the banks' idle cycle and the fail flag
module bist_pin_check #(
  parameter int MACRO = 0,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 16,
  parameter int READ_CYCLES = 1
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    request,
  input logic                    men,
  input logic                    wen,
  input logic                    ren,
  input logic                    bist_en,
  input logic                    bist_men,
  input logic                    bist_wen,
  input logic                    bist_ren,
  input logic [ADDRESS_BITS-1:0] bist_address,
  input logic [DATA_BITS-1:0]    bist_din,
  input logic [DATA_BITS-1:0]    bist_bm,
  input logic [DATA_BITS-1:0]    read_data,
  input logic                    fail
);

  import memory_bist_tb_pkg::*;

  localparam int WORDS = 2 ** ADDRESS_BITS;

  // March C- with the solid and then the alternating background, one entry a
  // cycle. A bank's read is followed by an idle cycle.
  typedef struct {
    bit access;
    bit write;
    int address;
    logic [DATA_BITS-1:0] word;
  } operation_t;

  operation_t schedule[$];

  function automatic logic [DATA_BITS-1:0] pattern(input bit value, input bit background);
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      pattern[bit_index] = bit_index % 2 == 0 ? value : value ^ background;
    end
  endfunction

  function automatic void add(input bit write, input int address, input bit value, input bit background);
    schedule.push_back('{access: 1'b1, write: write, address: address, word: pattern(value, background)});
    if (!write && READ_CYCLES == 2) begin
      schedule.push_back('{access: 1'b0, write: 1'b0, address: 0, word: '0});
    end
  endfunction

  initial begin
    for (int background = 0; background < 2; background++) begin
      for (int word = 0; word < WORDS; word++) add(1'b1, word, 1'b0, background);
      for (int word = 0; word < WORDS; word++) begin
        add(1'b0, word, 1'b0, background);
        add(1'b1, word, 1'b1, background);
      end
      for (int word = 0; word < WORDS; word++) begin
        add(1'b0, word, 1'b1, background);
        add(1'b1, word, 1'b0, background);
      end
      for (int word = WORDS - 1; word >= 0; word--) begin
        add(1'b0, word, 1'b0, background);
        add(1'b1, word, 1'b1, background);
      end
      for (int word = WORDS - 1; word >= 0; word--) begin
        add(1'b0, word, 1'b1, background);
        add(1'b1, word, 1'b0, background);
      end
      for (int word = 0; word < WORDS; word++) add(1'b0, word, 1'b0, background);
    end
    if (schedule.size() != (READ_CYCLES == 2 ? 30 : 20) * WORDS) begin
      report("schedule length", $sformatf(" of macro %0d: %0d cycles", MACRO, schedule.size()));
    end
  end

  // Functional request as the port's enable register holds it
  logic request_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request;
    end
  end

  typedef enum {Out, Waiting, Marching, Tail, Lowered, Held} state_t;

  state_t state = Out;
  int     position;
  bit     blocked_last = 1'b0;
  bit     after_test = 1'b0;

  // Pins of the last two cycles
  bit     men_1 = 1'b0;
  bit     read_1 = 1'b0;
  int     read_address_1;
  bit     read_2 = 1'b0;
  int     read_address_2;

  // Reads on their way to the read register, oldest at the end
  bit                   compare_valid[READ_CYCLES + 1];
  logic [DATA_BITS-1:0] compare_word[READ_CYCLES + 1];
  bit                   predicted = 1'b0;
  bit                   fail_reported = 1'b0;

  function automatic string where();
    return $sformatf(" (macro %0d)", MACRO);
  endfunction

  function automatic void expect_idle(input string step, input bit enable_high);
    if (bist_en !== enable_high || bist_men !== 1'b0 || men !== 1'b0) begin
      report({"entry or exit: ", step},
             $sformatf(": A_BIST_EN %b, A_BIST_MEN %b, A_MEN %b, A_BIST_EN %b and both enables low expected%s",
                       bist_en, bist_men, men, enable_high, where()));
    end
  endfunction

  always @(negedge clk) begin
    bit access;
    bit read;
    bit rise;
    operation_t operation;
    logic [DATA_BITS-1:0] expected;

    if (!rst_n) begin
      state = Out;
      blocked_last = 1'b0;
      after_test = 1'b0;
      men_1 = 1'b0;
      read_1 = 1'b0;
      read_2 = 1'b0;
      predicted = 1'b0;
      fail_reported = 1'b0;
      foreach (compare_valid[stage]) compare_valid[stage] = 1'b0;
    end else begin
      if ($isunknown({bist_en, bist_men, men})) begin
        report("enable unknown", $sformatf(": A_BIST_EN %b, A_BIST_MEN %b, A_MEN %b%s", bist_en, bist_men, men, where()));
      end
      access = bist_en ? bist_men : men;
      read = access && (bist_en ? bist_ren && !bist_wen : ren && !wen);

      // A bank's read takes two cycles, and nothing may start in its second
      if (READ_CYCLES == 2 && read_1 && access) begin
        report("bank accessed in the cycle after a read", where());
      end
      if (READ_CYCLES == 2 && read_2 && !read_1 && bist_en && bist_men && bist_wen && bist_address == read_address_2) begin
        read_write_pairs[MACRO]++;
      end
      read_2 = read_1;
      read_address_2 = read_address_1;
      read_1 = read;
      read_address_1 = bist_address;

      if (bist_en && bist_men && bist_bm !== '1) begin
        report("A_BIST_BM not all ones", where());
      end

      // Fail flag: it follows the compares of this macro's reads. A clear
      // comes before the first macro's test, and a wrong flag is reported once
      // a test.
      if (fail !== predicted) begin
        if (state == Out && fail === 1'b0) begin
          predicted = 1'b0;
        end else if (!fail_reported) begin
          report("fail flag", $sformatf(" %b, %b expected from the read register%s", fail, predicted, where()));
          fail_reported = 1'b1;
        end
      end
      if (compare_valid[READ_CYCLES]) begin
        expected = compare_word[READ_CYCLES];
        if (inject[3] && inject[2:0] == 3'(MACRO)) expected = ~expected;
        compares[MACRO]++;
        if ($isunknown(read_data)) begin
          report("read register unknown at a compare", where());
        end
        if (read_data !== expected) begin
          mismatches[MACRO]++;
          predicted = 1'b1;
        end
      end
      for (int stage = READ_CYCLES; stage > 0; stage--) begin
        compare_valid[stage] = compare_valid[stage - 1];
        compare_word[stage] = compare_word[stage - 1];
      end
      compare_valid[0] = 1'b0;

      // Entry, March and exit
      rise = bist_en === 1'b1 && state == Out;
      case (state)
        Out: begin
          if (rise) begin
            expect_idle("A_BIST_EN rising", 1'b1);
            if (men_1) report("entry or exit: functional access in the cycle before A_BIST_EN rose", where());
            if (fail !== 1'b0) report("fail flag not cleared before the macro's test", where());
            predicted = 1'b0;
            fail_reported = 1'b0;
            claimed[MACRO] += blocked_last;
            state = Waiting;
          end else begin
            if (bist_men !== 1'b0) report("A_BIST_MEN with A_BIST_EN low", where());
            if (men && !request_q) report("A_MEN without a request", where());
            if (blocked_last) report("request held off outside the memory test", where());
            released[MACRO] += after_test && request_q && men;
          end
          blocked_last = !rise && request_q && !men;
          after_test = 1'b0;
        end
        Waiting: begin
          expect_idle("idle cycle after A_BIST_EN rose", 1'b1);
          position = 0;
          state = Marching;
        end
        Marching: begin
          operation = schedule[position];
          if (bist_en !== 1'b1 || men !== 1'b0) begin
            report("March", $sformatf(" cycle %0d: A_BIST_EN %b, A_MEN %b%s", position, bist_en, men, where()));
          end else if (!operation.access) begin
            if (bist_men !== 1'b0) begin
              report("March", $sformatf(" cycle %0d: access in an idle cycle%s", position, where()));
            end
          end else if (bist_men !== 1'b1 || bist_wen !== operation.write || bist_ren !== !operation.write
                       || bist_address !== ADDRESS_BITS'(operation.address)
                       || (operation.write && bist_din !== operation.word)) begin
            report("March", $sformatf(" cycle %0d: MEN %b WEN %b REN %b address %0d data %h, %s %0d %h expected%s",
                                      position, bist_men, bist_wen, bist_ren, bist_address, bist_din,
                                      operation.write ? "write" : "read", operation.address,
                                      operation.word, where()));
          end else if (!operation.write) begin
            compare_valid[0] = 1'b1;
            compare_word[0] = operation.word;
          end
          position++;
          if (position == schedule.size()) state = Tail;
        end
        Tail: begin
          expect_idle("idle cycle before A_BIST_EN falls", 1'b1);
          state = Lowered;
        end
        Lowered: begin
          expect_idle("A_BIST_EN falling", 1'b0);
          state = Held;
        end
        default: begin
          expect_idle("functional enable held after the test", 1'b0);
          tests[MACRO]++;
          state = Out;
          blocked_last = 1'b0;
          after_test = 1'b1;
        end
      endcase
      men_1 = men;
    end
  end

endmodule
