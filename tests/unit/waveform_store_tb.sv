// Waveform store: bank accesses at the macro pins, writes into the banks and read data against a model of the four banks
`timescale 1ns / 1ps
module waveform_store_tb;

  import unfolder_pkg::SLOTS;

  localparam realtime HALF = 3.125ns;
  localparam int CYCLES = 30000;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int ADDRESS_BITS = SLOT_BITS + 4;
  localparam int BANK_WORDS = 16 * SLOTS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        write = 1'b0;
  logic [SLOT_BITS-1:0] write_slot = '0;
  logic [5:0]  write_index = '0;
  logic [15:0] write_data = '0;
  logic        read_request = 1'b0;
  logic [SLOT_BITS-1:0] read_slot = '0;
  logic [3:0]  read_quad = '0;
  logic        read_grant;
  logic [63:0] read_data;
  logic        read_valid;

  // The memory test stays idle here
  logic [3:0] bist_fail;

  waveform_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write(write),
    .write_slot(write_slot),
    .write_index(write_index),
    .write_data(write_data),
    .read_request(read_request),
    .read_slot(read_slot),
    .read_quad(read_quad),
    .read_grant(read_grant),
    .read_data(read_data),
    .read_valid(read_valid),
    .bist_command('0),
    .bist_fail(bist_fail)
  );

  always #(HALF) clk = ~clk;

  // Only the first few reports of each check are printed, so that one
  // failure cannot hide the others.
  int errors = 0;
  int reported[string];

  task automatic fail(input string check, input string detail = "");
    errors++;
    if (!reported.exists(check)) reported[check] = 0;
    reported[check]++;
    if (reported[check] <= 3) begin
      $error("waveform_store: %s%s at %0t", check, detail, $realtime);
    end
  endtask

  // Macro pins and the read-data register beside each macro
  wire [3:0] macro_access = {
    dut.u_bank3.u_sram.A_MEN,
    dut.u_bank2.u_sram.A_MEN,
    dut.u_bank1.u_sram.A_MEN,
    dut.u_bank0.u_sram.A_MEN
  };
  wire [3:0] macro_read = macro_access & {
    dut.u_bank3.u_sram.A_REN,
    dut.u_bank2.u_sram.A_REN,
    dut.u_bank1.u_sram.A_REN,
    dut.u_bank0.u_sram.A_REN
  };
  wire [3:0] macro_write = macro_access & {
    dut.u_bank3.u_sram.A_WEN,
    dut.u_bank2.u_sram.A_WEN,
    dut.u_bank1.u_sram.A_WEN,
    dut.u_bank0.u_sram.A_WEN
  };
  wire [ADDRESS_BITS-1:0] macro_address[4];
  wire [15:0] macro_write_data[4];
  wire [15:0] macro_data[4];
  wire [15:0] register_data[4];

  assign macro_address[0] = dut.u_bank0.u_sram.A_ADDR;
  assign macro_address[1] = dut.u_bank1.u_sram.A_ADDR;
  assign macro_address[2] = dut.u_bank2.u_sram.A_ADDR;
  assign macro_address[3] = dut.u_bank3.u_sram.A_ADDR;
  assign macro_write_data[0] = dut.u_bank0.u_sram.A_DIN;
  assign macro_write_data[1] = dut.u_bank1.u_sram.A_DIN;
  assign macro_write_data[2] = dut.u_bank2.u_sram.A_DIN;
  assign macro_write_data[3] = dut.u_bank3.u_sram.A_DIN;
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
    assert property (@(posedge clk) macro_read[bank] |=> !macro_access[bank])
      else fail("macro accessed at the edge after its read", $sformatf(" (bank %0d)", bank));

    assert property (@(posedge clk) disable iff (!rst_n)
                     macro_read[bank] |-> ##2 macro_data[bank] === $past(macro_data[bank]))
      else fail("A_DOUT changed in the cycle before its load", $sformatf(" (bank %0d)", bank));

    assert property (@(posedge clk) disable iff (!rst_n)
                     macro_read[bank] |-> ##3 register_data[bank] === $past(macro_data[bank]))
      else fail("read-data register did not take A_DOUT at the second edge after the read", $sformatf(" (bank %0d)", bank));

    assert property (@(posedge clk) !$past(macro_read[bank], 2) |=> register_data[bank] === $past(register_data[bank]))
      else fail("read-data register loaded at an edge that is not the second after a read", $sformatf(" (bank %0d)", bank));
  end

  // Model of the four banks. A read returns the words as they were at the
  // grant. A write reaches its macro at the next edge, or one edge later if
  // it came in the cycle after a grant (a held write).
  logic [15:0] memory[4][BANK_WORDS];
  bit          known[4][BANK_WORDS];

  typedef struct {
    bit          valid;
    logic [ADDRESS_BITS-1:0] address;
    logic [15:0] word[4];
    bit          word_known[4];
  } read_t;

  typedef struct {
    bit          valid;
    bit          held;
    logic [ADDRESS_BITS-1:0] address;
    logic [15:0] data;
  } bank_write_t;

  read_t       pipe[4];
  bank_write_t due[4][2];
  bank_write_t landed[4];
  bit          started = 1'b0;
  bit          granted = 1'b0;
  bit          holding = 1'b0;
  logic [ADDRESS_BITS-1:0] granted_address;

  int grants = 0;
  int writes = 0;
  int landed_writes = 0;
  int held_writes = 0;
  int held_same = 0;
  int held_other = 0;
  int held_bank[4] = '{0, 0, 0, 0};
  int checked_words = 0;
  int read_after_write = 0;
  int read_after_held = 0;
  int refused_after_grant = 0;
  int refused_for_held = 0;
  int load_at_read = 0;
  logic [1:0] bank0_read_history = '0;
  int windows_stored = 0;
  int resets = 0;
  int resets_in_read = 0;
  int resets_with_held = 0;
  int lost_writes = 0;
  int upper_writes = 0;
  int upper_grants = 0;
  int last_slot_writes = 0;
  int last_slot_grants = 0;

  function automatic bit read_in_flight();
    return granted || pipe[0].valid || pipe[1].valid || pipe[2].valid || pipe[3].valid;
  endfunction

  // Reset cuts every access under way. A write that has not reached its
  // macro, held or not, leaves its word unknown.
  always @(negedge rst_n) begin
    bit with_held;
    resets++;
    with_held = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int stage = 0; stage < 2; stage++) begin
        if (due[bank][stage].valid) begin
          known[bank][due[bank][stage].address] = 1'b0;
          lost_writes++;
          if (due[bank][stage].held) with_held = 1'b1;
        end
        due[bank][stage].valid = 1'b0;
      end
    end
    if (with_held) resets_with_held++;
    if (read_in_flight()) resets_in_read++;
    foreach (pipe[stage]) pipe[stage].valid = 1'b0;
    granted = 1'b0;
    holding = 1'b0;
  end

  always @(posedge clk) begin
    // writes due at this edge, and no others
    for (int bank = 0; bank < 4; bank++) begin
      landed[bank] = due[bank][0];
      if (due[bank][0].valid) begin
        if (macro_write[bank] !== 1'b1 || macro_address[bank] !== due[bank][0].address
            || macro_write_data[bank] !== due[bank][0].data) begin
          fail("write did not reach its bank at its edge",
               $sformatf(" (bank %0d word %h data %h, %s write; pins A_MEN&A_WEN %b A_ADDR %h A_DIN %h)", bank,
                         due[bank][0].address, due[bank][0].data, due[bank][0].held ? "held" : "direct",
                         macro_write[bank], macro_address[bank], macro_write_data[bank]));
        end else begin
          landed_writes++;
        end
      end else if (started && macro_write[bank] !== 1'b0) begin
        fail("bank written with no write due",
             $sformatf(" (bank %0d, A_MEN&A_WEN %b A_ADDR %h A_DIN %h)", bank, macro_write[bank],
                       macro_address[bank], macro_write_data[bank]));
      end
      due[bank][0] = due[bank][1];
      due[bank][1].valid = 1'b0;
    end
    started = 1'b1;

    if (rst_n) begin
      // grant rules
      if (read_grant !== 1'b0 && read_grant !== 1'b1) fail("read_grant unknown", $sformatf(" (%b)", read_grant));
      if (read_grant === 1'b1 && write !== 1'b0) fail("grant in a cycle with a write");
      if (read_grant === 1'b1 && holding) fail("grant in a cycle with a held write");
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
              fail("read word differs from the word at the grant",
                   $sformatf(" (bank %0d word %h reads %h, %h expected)", bank, pipe[3].address,
                             read_data[16 * bank +: 16], pipe[3].word[bank]));
            end
          end
        end
      end

      // coverage of the cycle
      if (read_request === 1'b1 && granted) refused_after_grant++;
      if (read_request === 1'b1 && holding) refused_for_held++;
      if (read_grant === 1'b1) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (landed[bank].valid && landed[bank].address == {read_slot, read_quad}) begin
            if (landed[bank].held) read_after_held++;
            else read_after_write++;
            break;
          end
        end
      end
      if (macro_read[0] === 1'b1 && bank0_read_history[1]) load_at_read++;
      bank0_read_history = {bank0_read_history[0], macro_read[0] === 1'b1};

      // the cycle's inputs
      for (int stage = 3; stage > 0; stage--) pipe[stage] = pipe[stage - 1];
      pipe[0].valid = 1'b0;
      holding = 1'b0;
      if (write === 1'b1) begin
        bank_write_t entry;
        logic [1:0] bank;
        writes++;
        if (write_slot >= SLOTS / 2) upper_writes++;
        if (write_slot == SLOTS - 1) last_slot_writes++;
        bank = write_index[1:0];
        entry.valid = 1'b1;
        entry.held = granted;
        entry.address = {write_slot, write_index[5:2]};
        entry.data = write_data;
        memory[bank][entry.address] = write_data;
        known[bank][entry.address] = 1'b1;
        if (granted) begin
          held_writes++;
          held_bank[bank]++;
          if (entry.address == granted_address) held_same++;
          else held_other++;
          holding = 1'b1;
          due[bank][1] = entry;
        end else begin
          due[bank][0] = entry;
        end
      end
      granted = read_grant === 1'b1;
      if (granted) begin
        grants++;
        if (read_slot >= SLOTS / 2) upper_grants++;
        if (read_slot == SLOTS - 1) last_slot_grants++;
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

  // Stimulus. The trigger never writes in two consecutive cycles. A few slots
  // and quads take most accesses, so reads often meet the words just written.
  // A stored window is 64 writes to one slot, one every second cycle.
  int         write_chance = 20;
  int         request_chance = 70;
  int         store_left = 0;
  logic [SLOT_BITS-1:0] store_slot;
  logic [5:0] store_index = '0;
  bit         wrote = 1'b0;
  bit         have_written = 1'b0;
  logic [ADDRESS_BITS-1:0] last_address;

  function automatic logic [SLOT_BITS-1:0] pick_slot();
    return $urandom_range(7) == 0 ? SLOT_BITS'($urandom) : SLOT_BITS'($urandom_range(3));
  endfunction

  function automatic logic [3:0] pick_quad();
    return $urandom_range(7) == 0 ? 4'($urandom) : 4'($urandom_range(3));
  endfunction

  task automatic drive_cycle();
    bit         do_write;
    logic [SLOT_BITS-1:0] slot;
    logic [5:0] index;
    @(negedge clk);
    slot = pick_slot();
    index = {pick_quad(), 2'($urandom)};

    if (wrote) begin
      do_write = 1'b0;
    end else if (store_left > 0) begin
      do_write = 1'b1;
      if (store_index == 0) store_slot = pick_slot();
      slot = store_slot;
      index = store_index;
      store_index++;
      store_left--;
      if (store_index == 0) windows_stored++;
    end else begin
      do_write = $urandom_range(99) < write_chance;

      // the cycle after a grant, whose write is held for a cycle
      if (granted && $urandom_range(2) != 0) begin
        do_write = 1'b1;
        if ($urandom_range(1)) {slot, index[5:2]} = granted_address;
      end
    end
    write <= do_write;
    write_slot <= slot;
    write_index <= index;
    write_data <= 16'($urandom);

    read_request <= store_left > 0 || $urandom_range(99) < request_chance;
    if (have_written && $urandom_range(1)) begin
      {read_slot, read_quad} <= last_address;
    end else begin
      read_slot <= pick_slot();
      read_quad <= pick_quad();
    end
    wrote = do_write;
    if (do_write) begin
      have_written = 1'b1;
      last_address = {slot, index[5:2]};
    end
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
      if (cycle % 200 == 0 && store_left == 0) begin
        case ($urandom_range(4))
          0: write_chance = 0;
          1: write_chance = 10;
          2: write_chance = 40;
          3: write_chance = 80;
          default: store_left = 64 * $urandom_range(1, 4);
        endcase
        request_chance = $urandom_range(2) == 0 ? 100 : $urandom_range(20, 90);
      end
      drive_cycle();
      if (read_in_flight() && $urandom_range(399) == 0) reset_pulse();
      else if (holding && $urandom_range(99) == 0) reset_pulse();
    end
    @(negedge clk);
    write <= 1'b0;
    read_request <= 1'b0;
    repeat (6) @(negedge clk);

    if (read_after_write < 400 || read_after_held < 300 || refused_after_grant < 1000 || refused_for_held < 1000
        || held_writes < 2000 || held_same < 500 || held_other < 500 || load_at_read < 200 || windows_stored < 20
        || resets_in_read < 20 || resets_with_held < 20 || checked_words < 10000) begin
      fail("too little covered", $sformatf(": %0d and %0d reads of a word written at the edge before (direct, held), %0d requests refused after a grant, %0d refused for a held write, %0d held writes (%0d to the word read, %0d to others), %0d loads at a read edge, %0d windows stored, %0d resets in a read, %0d with a write held, %0d words checked",
                     read_after_write, read_after_held, refused_after_grant, refused_for_held,
                     held_writes, held_same, held_other, load_at_read, windows_stored,
                     resets_in_read, resets_with_held, checked_words));
    end
    // the upper half of every bank and its last slot
    if (upper_writes < 200 || upper_grants < 200 || last_slot_writes < 5 || last_slot_grants < 5) begin
      fail("upper slots too little used", $sformatf(": %0d writes and %0d grants to slots %0d to %0d, %0d and %0d to slot %0d",
                                                    upper_writes, upper_grants, SLOTS / 2, SLOTS - 1,
                                                    last_slot_writes, last_slot_grants, SLOTS - 1));
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (held_bank[bank] < 200) fail("too few held writes", $sformatf(" (bank %0d, %0d)", bank, held_bank[bank]));
    end
    if (landed_writes + lost_writes != writes) begin
      fail("writes unaccounted", $sformatf(" (%0d accepted, %0d reached their bank, %0d cut by reset)", writes, landed_writes, lost_writes));
    end
    $display("waveform_store: %0d grants, %0d words checked (%0d and %0d reads of a word written at the edge before, direct and held), %0d writes (%0d held, %0d and %0d to the word read and others, %0d reached their bank, %0d cut by reset), %0d windows stored, %0d requests refused after a grant and %0d for a held write, %0d loads at the next read edge, %0d resets (%0d in a read, %0d with a write held)",
             grants, checked_words, read_after_write, read_after_held, writes, held_writes, held_same, held_other,
             landed_writes, lost_writes, windows_stored, refused_after_grant, refused_for_held, load_at_read,
             resets, resets_in_read, resets_with_held);
    if (errors == 0) begin
      $display("waveform_store: PASS");
    end else begin
      $error("waveform_store: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
