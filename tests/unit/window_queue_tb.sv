// Window queue against a model of the 32 slots, every output checked every cycle
`timescale 1ns / 1ps
module window_queue_tb;

  localparam realtime HALF = 4.1665ns;
  localparam int SLOTS = 32;
  localparam int CYCLES_MIN = 20000;
  localparam int CYCLES_MAX = 200000;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       allocate = 1'b0;
  logic [2:0] allocate_set = '0;
  logic [4:0] allocate_slot;
  logic       full;
  logic       store = 1'b0;
  logic       release_oldest = 1'b0;
  logic [2:0] set_select = '0;
  logic       window_available;
  logic [4:0] window_slot;
  logic [5:0] stored_windows;
  logic [7:0] sets_stored;

  window_queue dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .allocate(allocate),
    .allocate_set(allocate_set),
    .allocate_slot(allocate_slot),
    .full(full),
    .store(store),
    .release_oldest(release_oldest),
    .set_select(set_select),
    .window_available(window_available),
    .window_slot(window_slot),
    .stored_windows(stored_windows),
    .sets_stored(sets_stored)
  );

  always #(HALF) clk = ~clk;

  // Model
  int         allocated = 0;
  int         stored = 0;
  int         next_slot = 0;
  int         oldest = 0;
  bit         held[SLOTS];
  logic [2:0] set_of[SLOTS];

  task automatic model_reset();
    allocated = 0;
    stored = 0;
    next_slot = 0;
    oldest = 0;
    foreach (held[i]) held[i] = 1'b0;
  endtask

  // Coverage
  bit both_at_level[SLOTS + 1];
  bit level_seen[SLOTS + 1];
  int refused = 0;
  int refused_with_release = 0;
  int store_with_release = 0;
  int checked = 0;
  int errors = 0;
  bit want = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("window_queue: %s at %0t", message, $realtime);
    end
  endtask

  function automatic logic [7:0] model_sets();
    logic [7:0] sets = 8'd1 << set_select;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (held[slot]) sets[set_of[slot]] = 1'b1;
    end
    return sets;
  endfunction

  // Outputs against the model, then the model takes the cycle's inputs
  always @(posedge clk) begin
    if (rst_n) begin
      checked++;
      if (allocate_slot !== 5'(next_slot)) fail($sformatf("allocate_slot %0d, model %0d", allocate_slot, next_slot));
      if (full !== (allocated == SLOTS)) fail($sformatf("full %b with %0d slots held", full, allocated));
      if (window_available !== (stored != 0)) fail($sformatf("window_available %b with %0d stored", window_available, stored));
      if (window_slot !== 5'(oldest)) fail($sformatf("window_slot %0d, model %0d", window_slot, oldest));
      if (stored_windows !== 6'(stored)) fail($sformatf("stored_windows %0d, model %0d", stored_windows, stored));
      if (sets_stored !== model_sets()) fail($sformatf("sets_stored %b, model %b", sets_stored, model_sets()));

      level_seen[allocated] = 1'b1;
      if (allocate && release_oldest) both_at_level[allocated] = 1'b1;
      if (want && !allocate) begin
        refused++;
        refused_with_release += release_oldest;
      end
      if (store && release_oldest) store_with_release++;

      if (release_oldest) begin
        held[oldest] = 1'b0;
        oldest = (oldest + 1) % SLOTS;
        allocated--;
        stored--;
      end
      if (allocate) begin
        held[next_slot] = 1'b1;
        set_of[next_slot] = allocate_set;
        next_slot = (next_slot + 1) % SLOTS;
        allocated++;
      end
      if (store) stored++;
    end
  end

  // Stimulus. A writer that finds the queue full drops its window, as the
  // trigger does, so allocate stays low while full even when a slot is
  // released in the same cycle.
  int open_chance = 50;
  int release_chance = 50;
  int store_chance = 70;

  task automatic drive_cycle();
    @(negedge clk);
    want = $urandom_range(99) < open_chance;
    allocate <= want && allocated < SLOTS;
    allocate_set <= 3'($urandom);
    store <= $urandom_range(99) < store_chance && stored < allocated;
    release_oldest <= $urandom_range(99) < release_chance && stored > 0;
    if ($urandom_range(15) == 0) set_select <= 3'($urandom);
  endtask

  function automatic bit covered();
    for (int level = 0; level <= SLOTS; level++) if (!level_seen[level]) return 1'b0;
    for (int level = 1; level < SLOTS; level++) if (!both_at_level[level]) return 1'b0;
    return refused_with_release > 0 && store_with_release > 0;
  endfunction

  int cycles = 0;
  bit reset_done = 1'b0;

  initial begin
    // The reset is low from the start, with no falling edge, so the slot
    // records must be cleared at clock edges like every other register.
    model_reset();
    repeat (3) @(posedge clk);
    #(1ns) rst_n = 1'b1;

    while (cycles < CYCLES_MAX && (cycles < CYCLES_MIN || !covered())) begin
      // the fill level drifts up and down through the whole range
      case ($urandom_range(2))
        0: begin open_chance = 80; release_chance = 30; end
        1: begin open_chance = 30; release_chance = 80; end
        default: begin open_chance = 60; release_chance = 60; end
      endcase
      store_chance = $urandom_range(40, 100);
      repeat ($urandom_range(10, 60)) begin
        drive_cycle();
        cycles++;
      end

      // one reset in the middle, with slots held
      if (!reset_done && cycles >= CYCLES_MIN / 2 && allocated > 0) begin
        reset_done = 1'b1;
        @(negedge clk);
        allocate <= 1'b0;
        store <= 1'b0;
        release_oldest <= 1'b0;
        #(1ns) rst_n = 1'b0;
        model_reset();
        @(negedge clk);
        #(1ns) rst_n = 1'b1;
      end
    end

    @(negedge clk);
    allocate <= 1'b0;
    store <= 1'b0;
    release_oldest <= 1'b0;
    repeat (2) @(negedge clk);

    for (int level = 0; level <= SLOTS; level++) begin
      if (!level_seen[level]) fail($sformatf("never %0d slots held", level));
    end
    for (int level = 1; level < SLOTS; level++) begin
      if (!both_at_level[level]) fail($sformatf("no allocate with a release at %0d slots held", level));
    end
    if (refused_with_release == 0) fail("no refused allocate while a slot was released");
    if (!reset_done) fail("no reset with slots held");
    if (store_with_release == 0) fail("no store together with a release");

    $display("window_queue: %0d cycles checked, %0d allocates refused while full (%0d with a release), %0d stores with a release",
             checked, refused, refused_with_release, store_with_release);
    if (errors == 0) begin
      $display("window_queue: PASS");
    end else begin
      $error("window_queue: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
