// Waveform store: two-cycle bank reads at the macro pins, and read data against a model of the four banks
`timescale 1ns / 1ps
module waveform_store_tb;

  localparam realtime HALF = 3.125ns;
  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write = 1'b0;
  logic [4:0]  write_slot = '0;
  logic [5:0]  write_index = '0;
  logic [15:0] write_data = '0;
  logic        read_request = 1'b0;
  logic [4:0]  read_slot = '0;
  logic [3:0]  read_quad = '0;
  logic        read_grant;
  logic [63:0] read_data;
  logic        read_valid;

  waveform_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .write(write),
    .write_slot(write_slot),
    .write_index(write_index),
    .write_data(write_data),
    .read_request(read_request),
    .read_slot(read_slot),
    .read_quad(read_quad),
    .read_grant(read_grant),
    .read_data(read_data),
    .read_valid(read_valid)
  );

  always #(HALF) clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("waveform_store: %s at %0t", message, $realtime);
    end
  endtask

  // Macro pins and the read-data register beside each macro
  wire [3:0] macro_read = {
    dut.u_bank3.u_sram.A_MEN & dut.u_bank3.u_sram.A_REN,
    dut.u_bank2.u_sram.A_MEN & dut.u_bank2.u_sram.A_REN,
    dut.u_bank1.u_sram.A_MEN & dut.u_bank1.u_sram.A_REN,
    dut.u_bank0.u_sram.A_MEN & dut.u_bank0.u_sram.A_REN
  };
  wire [15:0] macro_data[4];
  wire [15:0] register_data[4];

  assign macro_data[0] = dut.u_bank0.u_sram.A_DOUT;
  assign macro_data[1] = dut.u_bank1.u_sram.A_DOUT;
  assign macro_data[2] = dut.u_bank2.u_sram.A_DOUT;
  assign macro_data[3] = dut.u_bank3.u_sram.A_DOUT;
  assign register_data[0] = dut.u_bank0.u_port.read_data;
  assign register_data[1] = dut.u_bank1.u_port.read_data;
  assign register_data[2] = dut.u_bank2.u_port.read_data;
  assign register_data[3] = dut.u_bank3.u_port.read_data;

  // Two-cycle reads. The register is checked by its value, so a load at a
  // wrong edge is seen whenever the macro's output differs from the word held.
  // A reset may cancel a load that a read had started, so only the load at
  // the second edge is excused by it.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    assert property (@(posedge clk) macro_read[bank] |=> !macro_read[bank])
      else fail($sformatf("bank %0d macro read at two consecutive edges", bank));

    assert property (@(posedge clk) disable iff (!rst_n)
                     macro_read[bank] |-> ##2 macro_data[bank] === $past(macro_data[bank]))
      else fail($sformatf("bank %0d A_DOUT changed in the cycle before its load", bank));

    assert property (@(posedge clk) disable iff (!rst_n)
                     macro_read[bank] |-> ##3 register_data[bank] === $past(macro_data[bank]))
      else fail($sformatf("bank %0d read-data register did not take A_DOUT at the second edge after the read", bank));

    assert property (@(posedge clk) !$past(macro_read[bank], 2) |=> register_data[bank] === $past(register_data[bank]))
      else fail($sformatf("bank %0d read-data register loaded at an edge that is not the second after a read", bank));
  end

  // Model of the four banks. A read returns the words as they were at the
  // grant, because a write in the next cycle reaches the macro after its read.
  logic [15:0] memory[4][512];
  bit          known[4][512];

  typedef struct {
    bit          valid;
    logic [8:0]  address;
    logic [15:0] word[4];
    bit          word_known[4];
  } read_t;

  read_t      pipe[4];
  bit         granted = 1'b0;
  logic [8:0] granted_address;
  bit         write_pending = 1'b0;
  logic [1:0] write_pending_bank;
  logic [8:0] write_pending_address;

  int grants = 0;
  int writes = 0;
  int checked_words = 0;
  int read_after_write = 0;
  int refused_after_grant = 0;
  int load_at_read = 0;
  logic [1:0] bank0_read_history = '0;
  int second_cycle_same = 0;
  int second_cycle_other = 0;
  int second_cycle_bank[4] = '{0, 0, 0, 0};
  int resets = 0;
  int resets_in_read = 0;
  int resets_in_write = 0;

  function automatic bit read_in_flight();
    return granted || pipe[0].valid || pipe[1].valid || pipe[2].valid || pipe[3].valid;
  endfunction

  // Reset cuts every access under way. A write that has not reached the macro
  // leaves its word unknown.
  always @(negedge rst_n) begin
    resets++;
    if (write_pending) begin
      known[write_pending_bank][write_pending_address] = 1'b0;
      resets_in_write++;
    end
    if (read_in_flight()) resets_in_read++;
    foreach (pipe[stage]) pipe[stage].valid = 1'b0;
    granted = 1'b0;
    write_pending = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // grant rules
      if (read_grant !== 1'b0 && read_grant !== 1'b1) fail($sformatf("read_grant %b", read_grant));
      if (read_grant === 1'b1 && write !== 1'b0) fail("grant in a cycle with a write");
      if (read_grant === 1'b1 && granted) fail("grant in the cycle after a grant");
      if (read_grant === 1'b1 && read_request !== 1'b1) fail("grant without a request");

      // read data four cycles after the grant
      if (read_valid !== pipe[3].valid) begin
        fail($sformatf("read_valid %b, %s", read_valid, pipe[3].valid ? "grant 4 cycles ago" : "no grant 4 cycles ago"));
      end
      if (pipe[3].valid) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (pipe[3].word_known[bank]) begin
            checked_words++;
            if (read_data[16 * bank +: 16] !== pipe[3].word[bank]) begin
              fail($sformatf("bank %0d word %h reads %h, %h written", bank, pipe[3].address,
                             read_data[16 * bank +: 16], pipe[3].word[bank]));
            end
          end
        end
      end

      // coverage of the cycle
      if (read_request === 1'b1 && granted) refused_after_grant++;
      if (write === 1'b1 && granted) begin
        second_cycle_bank[write_index[1:0]]++;
        if ({write_slot, write_index[5:2]} == granted_address) second_cycle_same++;
        else second_cycle_other++;
      end
      if (read_grant === 1'b1 && write_pending && {read_slot, read_quad} == write_pending_address) read_after_write++;
      if (macro_read[0] === 1'b1 && bank0_read_history[1]) load_at_read++;
      bank0_read_history = {bank0_read_history[0], macro_read[0] === 1'b1};

      // the cycle's inputs
      for (int stage = 3; stage > 0; stage--) pipe[stage] = pipe[stage - 1];
      pipe[0].valid = 1'b0;
      write_pending = write === 1'b1;
      if (write === 1'b1) begin
        writes++;
        write_pending_bank = write_index[1:0];
        write_pending_address = {write_slot, write_index[5:2]};
        memory[write_pending_bank][write_pending_address] = write_data;
        known[write_pending_bank][write_pending_address] = 1'b1;
      end
      granted = read_grant === 1'b1;
      if (granted) begin
        grants++;
        granted_address = {read_slot, read_quad};
        pipe[0].valid = 1'b1;
        pipe[0].address = granted_address;
        for (int bank = 0; bank < 4; bank++) begin
          pipe[0].word[bank] = memory[bank][granted_address];
          pipe[0].word_known[bank] = known[bank][granted_address];
        end
      end
    end
  end

  // Stimulus. A few slots and quads take most accesses, so reads often meet
  // the words just written.
  int write_chance = 20;
  int request_chance = 70;
  bit wrote = 1'b0;
  logic [8:0] wrote_address;

  function automatic logic [4:0] pick_slot();
    return $urandom_range(7) == 0 ? 5'($urandom) : 5'($urandom_range(3));
  endfunction

  function automatic logic [3:0] pick_quad();
    return $urandom_range(7) == 0 ? 4'($urandom) : 4'($urandom_range(3));
  endfunction

  task automatic drive_cycle();
    bit         do_write;
    logic [4:0] slot;
    logic [5:0] index;
    @(negedge clk);
    do_write = $urandom_range(99) < write_chance;
    slot = pick_slot();
    index = {pick_quad(), 2'($urandom)};

    // the cycle after a grant, whose write reaches the macro between the read and the load
    if (granted && $urandom_range(2) != 0) begin
      do_write = 1'b1;
      if ($urandom_range(1)) {slot, index[5:2]} = granted_address;
    end
    write <= do_write;
    write_slot <= slot;
    write_index <= index;
    write_data <= 16'($urandom);

    read_request <= $urandom_range(99) < request_chance;
    if (wrote && $urandom_range(1)) begin
      {read_slot, read_quad} <= wrote_address;
    end else begin
      read_slot <= pick_slot();
      read_quad <= pick_quad();
    end
    wrote = do_write;
    wrote_address = {slot, index[5:2]};
  endtask

  // Reset from a random point of the cycle: a short pulse between two edges,
  // or one that spans a few edges with requests and writes still driven.
  task automatic reset_pulse();
    #($urandom_range(100, 1500) * 1ps);
    rst_n = 1'b0;
    if ($urandom_range(1)) begin
      #($urandom_range(100, 1400) * 1ps);
    end else begin
      repeat ($urandom_range(1, 3)) drive_cycle();
      #($urandom_range(100, 2900) * 1ps);
    end
    rst_n = 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #(1ns) rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 100 == 0) begin
        case ($urandom_range(3))
          0: write_chance = 0;
          1: write_chance = 10;
          2: write_chance = 40;
          default: write_chance = 80;
        endcase
        request_chance = $urandom_range(2) == 0 ? 100 : $urandom_range(20, 90);
      end
      drive_cycle();
      if (read_in_flight() && $urandom_range(399) == 0) reset_pulse();
    end
    @(negedge clk);
    write <= 1'b0;
    read_request <= 1'b0;
    repeat (6) @(negedge clk);

    if (read_after_write < 100 || refused_after_grant < 100 || second_cycle_same < 100 || second_cycle_other < 100
        || load_at_read < 100 || resets_in_read < 5 || checked_words < 4000) begin
      fail($sformatf("too little covered: %0d reads of a word written in the cycle before, %0d requests refused after a grant, %s, %0d loads at a read edge, %0d resets in a read, %0d words checked",
                     read_after_write, refused_after_grant,
                     $sformatf("%0d writes in the cycle after a grant to the word read and %0d to others", second_cycle_same, second_cycle_other),
                     load_at_read, resets_in_read, checked_words));
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (second_cycle_bank[bank] < 20) fail($sformatf("bank %0d written in the cycle after a grant only %0d times", bank, second_cycle_bank[bank]));
    end
    $display("waveform_store: %0d grants, %0d words checked (%0d reads of a word written just before), %0d writes (%0d and %0d in the cycle after a grant, to the word read and others), %0d requests refused after a grant, %0d loads at the next read edge, %0d resets (%0d in a read, %0d in a write)",
             grants, checked_words, read_after_write, writes, second_cycle_same, second_cycle_other,
             refused_after_grant, load_at_read, resets, resets_in_read, resets_in_write);
    if (errors == 0) begin
      $display("waveform_store: PASS");
    end else begin
      $error("waveform_store: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
