// Circular queue of the waveform slots. A slot is allocated when a window's
// first sample is written, counts as stored once its descriptor is written, and
// is freed when the solver releases the oldest stored window. The kernel set of
// every allocated slot is kept for the sets-in-use status.
module window_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       allocate,
  input  logic [2:0] allocate_set,
  output logic [unfolder_pkg::SLOT_BITS-1:0] allocate_slot,
  output logic       full,
  input  logic       store,
  input  logic       release_oldest,
  input  logic [2:0] set_select,
  output logic       window_available,
  output logic [unfolder_pkg::SLOT_BITS-1:0] window_slot,
  output logic [unfolder_pkg::SLOT_COUNT_BITS-1:0] stored_windows,
  output logic [7:0] sets_stored
);

  import unfolder_pkg::*;

  logic [SLOT_COUNT_BITS-1:0] allocated;
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0][2:0] slot_set;

  // Counts and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
      stored_windows <= '0;
      allocate_slot <= '0;
      window_slot <= '0;
    end else begin
      if (allocate && !release_oldest) begin
        allocated <= allocated + SLOT_COUNT_BITS'(1);
      end else if (release_oldest && !allocate) begin
        allocated <= allocated - SLOT_COUNT_BITS'(1);
      end
      if (store && !release_oldest) begin
        stored_windows <= stored_windows + SLOT_COUNT_BITS'(1);
      end else if (release_oldest && !store) begin
        stored_windows <= stored_windows - SLOT_COUNT_BITS'(1);
      end
      if (allocate) begin
        allocate_slot <= allocate_slot + SLOT_BITS'(1);
      end
      if (release_oldest) begin
        window_slot <= window_slot + SLOT_BITS'(1);
      end
    end
  end

  // The count never passes SLOTS, so its top bit alone means full.
  assign full = allocated[SLOT_BITS];
  assign window_available = stored_windows != '0;

  // Sets of the allocated slots. Their clock runs only in a cycle that
  // allocates or releases a slot, since no other cycle changes them, and
  // through reset, so that a simulator that starts the reset low with no
  // falling edge still clears them at a clock edge, as it does every other
  // register with a reset.
  logic        slot_clk;
  logic [SLOTS-1:0] occupied_next;
  logic [SLOTS-1:0][2:0] slot_set_next;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(allocate | release_oldest | !rst_n),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_comb begin
    occupied_next = occupied;
    slot_set_next = slot_set;
    if (release_oldest) begin
      occupied_next[window_slot] = 1'b0;
    end
    if (allocate) begin
      occupied_next[allocate_slot] = 1'b1;
      slot_set_next[allocate_slot] = allocate_set;
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_next;
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_set <= slot_set_next;
  end

  always_comb begin
    for (int set = 0; set < 8; set++) begin
      sets_stored[set] = set_select == 3'(set);
      for (int slot = 0; slot < SLOTS; slot++) begin
        sets_stored[set] = sets_stored[set] | (occupied[slot] & (slot_set[slot] == 3'(set)));
      end
    end
  end

  // Queue discipline
  assert property (@(posedge clk) disable iff (!rst_n) !release_oldest || window_available);
  assert property (@(posedge clk) disable iff (!rst_n) !allocate || !full);
  assert property (@(posedge clk) disable iff (!rst_n) !store || stored_windows < allocated);

endmodule
