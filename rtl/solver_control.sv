// Sequencer of the solver.
// A window is loaded first: its descriptor, its kernel set and the reciprocal
// of the first column are read while the samples are shifted into the ring.
// Four sweeps of 128 updates follow, each update a fixed schedule of
// 2 x GROUPS + 8 steps, with 16 ring advances between sweeps. Hits of the
// last sweep, and the begin and end of the window, leave through one item
// register, and an update of the last sweep starts only when that register
// is free, so a full output buffer stalls the solver between updates.
module solver_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic window_available,
  input  logic [unfolder_pkg::SLOT_BITS-1:0] window_slot,
  output logic window_release,
  output logic wave_read_request,
  output logic [unfolder_pkg::SLOT_BITS-1:0] wave_read_slot,
  output logic [3:0] wave_read_quad,
  input  logic wave_read_grant,
  input  logic wave_read_valid,
  output logic coef_request,
  output logic coef_write,
  output logic [unfolder_pkg::COEFFICIENT_ADDRESS_BITS-1:0] coef_address,
  input  logic [37:0] descriptor,
  input  logic coef_read_valid,
  output logic kernel_read_request,
  output logic [7:0] kernel_read_address,
  input  logic kernel_read_valid,
  output logic kernel_write,
  output logic [4:0] kernel_write_index,
  output logic recip_read_request,
  output logic [7:0] recip_read_address,
  input  logic recip_read_valid,
  output logic load_shift,
  output logic load_zero,
  output logic [unfolder_pkg::TAPS-1:0] head_shift,
  output logic [unfolder_pkg::TAPS-1:0] head_write,
  output logic [unfolder_pkg::GROUPS-1:0] head_enable,
  output logic [3:0] bank_shift,
  output logic [1:0] lane_group,
  output logic lane_residual,
  output logic lane_phase,
  output logic lane_issue,
  output logic lane_prepare,
  output logic [5:0] column,
  output logic accumulate,
  output logic first,
  output logic scale,
  output logic combine,
  output logic round,
  output logic clamp,
  output logic store,
  output logic [1:0] field,
  output logic first_sweep,
  output logic word_load,
  input  logic [15:0] coefficient,
  output logic item_valid,
  input  logic item_ready,
  output logic [1:0] item_kind,
  output logic [63:0] item_data,
  input  logic clear_counters,
  output logic active,
  output logic [2:0] active_set,
  output logic [15:0] solved_windows,
  output logic [7:0] update_cycles_max,
  output logic [15:0] window_cycles_max
);

  import unfolder_pkg::*;

  localparam int Steps = 2 * GROUPS + 8;
  localparam int LastStep = Steps - 1;
  localparam logic [1:0] KindBegin = 2'd0;
  localparam logic [1:0] KindHit = 2'd1;
  localparam logic [1:0] KindEnd = 2'd2;

  typedef enum logic [2:0] {
    Idle,
    Load,
    Sweep,
    Realign,
    Finish
  } state_t;

  state_t state;
  logic [SLOT_BITS-1:0] slot;
  logic running;
  logic [3:0] step;
  logic [6:0] update;
  logic [1:0] sweep;
  logic [3:0] realign_count;

  // Load progress
  logic descriptor_requested;
  logic descriptor_received;
  logic [5:0] kernel_issued;
  logic [5:0] kernel_returned;
  logic reciprocal_requested;
  logic reciprocal_received;
  logic quad_pending;
  logic [4:0] quads_requested;
  logic [4:0] quads_returned;
  logic [6:0] shifted;
  logic [6:0] shifted_next;
  logic [4:0] quads_returned_next;
  logic load_complete;

  // Item handshake
  logic item_free;
  logic item_load;
  logic begin_load;
  logic hit_load;
  logic end_load;
  logic end_transfer;

  assign item_free = !item_valid || item_ready;
  assign end_transfer = item_valid && item_ready && item_kind == KindEnd;

  // Update schedule
  logic window_start;
  logic last_sweep;
  logic [6:0] next_update;
  logic write_back;
  logic read_ahead;
  logic descriptor_read;

  assign window_start = state == Idle && window_available && !item_valid;
  assign last_sweep = sweep == 2'd3;
  assign next_update = update + 7'd1;

  logic phase;

  assign phase = update[0];
  assign column = update[6:1];
  assign field = update[1:0];
  assign first_sweep = sweep == 2'd0;

  // Coefficient words: write back after the fourth update of a word, then
  // read the next one unless the next update belongs to the first sweep or
  // there is none.
  assign descriptor_read = state == Load && !descriptor_requested;

  assign coef_request = descriptor_read || write_back || read_ahead;
  assign coef_write = write_back;

  always_comb begin
    if (descriptor_read) begin
      coef_address = COEFFICIENT_ADDRESS_BITS'({1'b1, slot});
    end else if (write_back) begin
      coef_address = COEFFICIENT_ADDRESS_BITS'(update[6:2]);
    end else begin
      coef_address = COEFFICIENT_ADDRESS_BITS'(next_update[6:2]);
    end
  end

  assign word_load = coef_read_valid && state != Load;

  // Kernel copy
  assign kernel_read_request = state == Load && descriptor_received && !kernel_issued[5];
  assign kernel_read_address = {active_set, kernel_issued[4:0]};
  assign kernel_write = kernel_read_valid;
  assign kernel_write_index = kernel_returned[4:0];

  // Reciprocal of the next update; edge columns 49 to 63 have their own
  logic load_reciprocal_read;
  logic sweep_reciprocal_read;
  logic [5:0] next_column;
  logic [3:0] next_edge;

  assign next_column = next_update[6:1];
  assign next_edge = next_column[5:4] == 2'b11 ? next_column[3:0] : 4'd0;
  assign load_reciprocal_read = state == Load && descriptor_received && !reciprocal_requested;
  assign sweep_reciprocal_read = scale && !(last_sweep && update == 7'd127);
  assign recip_read_request = load_reciprocal_read || sweep_reciprocal_read;
  assign recip_read_address = load_reciprocal_read ? {active_set, 5'd0} : {active_set, next_update[0], next_edge};

  // Waveform reads: the next quad is requested in the cycle the previous one
  // arrives, so it lands as the buffer runs empty.
  assign wave_read_request = state == Load && (quad_pending || wave_read_valid) && !quads_requested[4];
  assign wave_read_slot = slot;
  assign wave_read_quad = quads_requested[3:0];

  assign load_zero = shifted[6];
  assign shifted_next = window_start ? 7'd0 : shifted + 7'(load_shift);
  assign quads_returned_next = window_start ? 5'd0 : quads_returned + 5'(wave_read_valid);
  assign load_complete = shifted == 7'd80 && kernel_returned[5] && reciprocal_received;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_requested <= 1'b0;
      descriptor_received <= 1'b0;
      kernel_issued <= 6'd0;
      kernel_returned <= 6'd0;
      reciprocal_requested <= 1'b0;
      reciprocal_received <= 1'b0;
      quad_pending <= 1'b0;
      quads_requested <= 5'd0;
      quads_returned <= 5'd0;
      shifted <= 7'd0;
      window_release <= 1'b0;
    end else begin
      window_release <= state == Load && wave_read_valid && quads_returned == 5'd15;
      if (window_start) begin
        descriptor_requested <= 1'b0;
        descriptor_received <= 1'b0;
        kernel_issued <= 6'd0;
        kernel_returned <= 6'd0;
        reciprocal_requested <= 1'b0;
        reciprocal_received <= 1'b0;
        quad_pending <= 1'b1;
        quads_requested <= 5'd0;
      end else begin
        if (descriptor_read) begin
          descriptor_requested <= 1'b1;
        end
        if (begin_load) begin
          descriptor_received <= 1'b1;
        end
        if (kernel_read_request) begin
          kernel_issued <= kernel_issued + 6'd1;
        end
        if (kernel_read_valid) begin
          kernel_returned <= kernel_returned + 6'd1;
        end
        if (load_reciprocal_read) begin
          reciprocal_requested <= 1'b1;
        end
        if (recip_read_valid && state == Load) begin
          reciprocal_received <= 1'b1;
        end
        if (wave_read_request && wave_read_grant) begin
          quad_pending <= 1'b0;
          quads_requested <= quads_requested + 5'd1;
        end else if (wave_read_valid) begin
          quad_pending <= 1'b1;
        end
      end
      quads_returned <= quads_returned_next;
      shifted <= shifted_next;
    end
  end

  // Window and update sequencer
  state_t state_next;
  logic [SLOT_BITS-1:0] slot_next;
  logic running_next;
  logic [3:0] step_next;
  logic [6:0] update_next;
  logic [1:0] sweep_next;
  logic [3:0] realign_next;

  always_comb begin
    state_next = state;
    slot_next = slot;
    running_next = running;
    step_next = step;
    update_next = update;
    sweep_next = sweep;
    realign_next = realign_count;
    case (state)
      Idle: begin
        if (window_start) begin
          state_next = Load;
          slot_next = window_slot;
        end
      end
      Load: begin
        if (load_complete) begin
          state_next = Sweep;
          sweep_next = 2'd0;
          update_next = 7'd0;
          step_next = 4'd0;
          running_next = 1'b1;
        end
      end
      Sweep: begin
        if (running && step != 4'(LastStep)) begin
          step_next = step + 4'd1;
        end else if (running && update == 7'd127) begin
          running_next = 1'b0;
          update_next = 7'd0;
          realign_next = 4'd0;
          state_next = last_sweep ? Finish : Realign;
        end else begin
          if (running) begin
            update_next = next_update;
          end
          step_next = 4'd0;
          running_next = !(last_sweep && !item_free);
        end
      end
      Realign: begin
        realign_next = realign_count + 4'd1;
        if (realign_count == 4'd15) begin
          state_next = Sweep;
          sweep_next = sweep + 2'd1;
          step_next = 4'd0;
          running_next = !(sweep == 2'd2 && !item_free);
        end
      end
      default: begin
        if (item_free) begin
          state_next = Idle;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      slot <= '0;
      running <= 1'b0;
      step <= 4'd0;
      update <= 7'd0;
      sweep <= 2'd0;
      realign_count <= 4'd0;
    end else begin
      state <= state_next;
      slot <= slot_next;
      running <= running_next;
      step <= step_next;
      update <= update_next;
      sweep <= sweep_next;
      realign_count <= realign_next;
    end
  end

  // Lane and ring controls, decoded a cycle ahead because they fan out to
  // every lane and ring register
  logic dot_pass_next;
  logic residual_pass_next;

  assign dot_pass_next = running_next && step_next < 4'(GROUPS);
  assign residual_pass_next = running_next && step_next >= 4'(GROUPS + 6) && step_next <= 4'(2 * GROUPS + 5);

  // Each lane registers its own copy of these, so that no shared select
  // drives the operand multiplexers of all lanes
  assign lane_group = dot_pass_next ? step_next[1:0] : 2'(step_next - 4'(GROUPS + 6));
  assign lane_residual = residual_pass_next;
  assign lane_phase = update_next[0];
  assign lane_issue = dot_pass_next || residual_pass_next;

  // Lane load enables, each registered in the lane. The operands load in the
  // cycles of the two passes, and the selects in the cycle before each. Whether
  // an update follows the window load or a stall is not known that early, so
  // the selects load through every cycle of both.
  logic issue_follows;

  assign issue_follows = step_next == 4'(LastStep) || step_next < 4'(GROUPS - 1)
      || (step_next >= 4'(GROUPS + 5) && step_next <= 4'(2 * GROUPS + 4));
  assign lane_prepare = (running_next && issue_follows) || state_next == Load
      || (state_next == Sweep && !running_next) || (state_next == Realign && realign_next == 4'd15);

  // Ring commands, registered here once for every head position, head group
  // and bank, so that each copy sits by the multiplexers or the clock gate it
  // drives
  logic load_shift_next;
  logic shift_next;
  logic write_next;
  logic [1:0] write_group_next;

  // The advance and the writes are decoded from the current step, not from
  // the next one, to keep the item handshake of a stall out of their path.
  assign load_shift_next = state_next == Load && shifted_next != 7'd80
      && (shifted_next[6] || shifted_next < {quads_returned_next, 2'b00});
  assign shift_next = load_shift_next || (state == Realign && realign_count != 4'd15)
      || (running && step == 4'(LastStep) && update == 7'd127 && !last_sweep)
      || (running && step == 4'(LastStep - 1) && update[0]);
  assign write_next = running && step >= 4'(GROUPS + 7) && step != 4'(LastStep);
  assign write_group_next = 2'(step - 4'(GROUPS + 7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_shift <= 1'b0;
      head_shift <= '0;
      head_write <= '0;
      head_enable <= '0;
      bank_shift <= '0;
    end else begin
      load_shift <= load_shift_next;
      for (int k = 0; k < TAPS; k++) begin
        head_shift[k] <= shift_next;
        head_write[k] <= write_next && write_group_next == 2'(k / LANES);
      end
      for (int g = 0; g < GROUPS; g++) begin
        head_enable[g] <= shift_next || (write_next && write_group_next == 2'(g));
      end
      bank_shift <= {4{shift_next}};
    end
  end

  // Adder tree and projection steps, and the coefficient words. A word is
  // written back after the fourth update of it, and the next one is read
  // unless the next update belongs to the first sweep or there is none.
  logic next_word_needed;

  assign next_word_needed = update_next == 7'd127 ? sweep_next != 2'd3 : sweep_next != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      first <= 1'b0;
      scale <= 1'b0;
      combine <= 1'b0;
      round <= 1'b0;
      clamp <= 1'b0;
      store <= 1'b0;
      write_back <= 1'b0;
      read_ahead <= 1'b0;
    end else begin
      accumulate <= running_next && step_next >= 4'd2 && step_next <= 4'(GROUPS + 1);
      first <= running_next && step_next == 4'd2;
      scale <= running_next && step_next == 4'(GROUPS + 2);
      combine <= running_next && step_next == 4'(GROUPS + 3);
      round <= running_next && step_next == 4'(GROUPS + 4);
      clamp <= running_next && step_next == 4'(GROUPS + 5);
      store <= running_next && step_next == 4'(GROUPS + 6);
      write_back <= running_next && step_next == 4'(GROUPS + 7) && update_next[1:0] == 2'd3 && sweep_next != 2'd3;
      read_ahead <= running_next && step_next == 4'(GROUPS + 8) && update_next[1:0] == 2'd3 && next_word_needed;
    end
  end

  // Item register
  logic [SLOT_BITS-1:0] item_slot;
  logic [37:0] item_payload;
  logic item_clk;

  assign begin_load = state == Load && coef_read_valid;
  assign hit_load = store && last_sweep && coefficient != 16'd0;
  assign end_load = state == Finish && item_free;
  assign item_load = begin_load || hit_load || end_load;

  clock_gate u_item_gate (
    .clk(clk),
    .enable(item_load),
    .scan_en(scan_en),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    if (begin_load) begin
      item_slot <= slot;
      item_payload <= descriptor;
    end else if (hit_load) begin
      item_slot <= '0;
      item_payload <= {15'd0, column, phase, coefficient};
    end else begin
      item_slot <= '0;
      item_payload <= 38'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_kind <= KindBegin;
    end else begin
      if (item_load) begin
        item_valid <= 1'b1;
      end else if (item_ready) begin
        item_valid <= 1'b0;
      end
      if (begin_load) begin
        item_kind <= KindBegin;
      end else if (hit_load) begin
        item_kind <= KindHit;
      end else if (end_load) begin
        item_kind <= KindEnd;
      end
    end
  end

  // The slot sits in the top bits of the item, above a zero gap
  assign item_data = {item_slot, {($bits(item_data) - SLOT_BITS - $bits(item_payload)){1'b0}}, item_payload};

  // Status
  logic window_busy;
  logic [15:0] window_count;
  logic [7:0] interval;
  logic update_start;
  logic interval_record;

  assign update_start = running && step == 4'd0;
  assign interval_record = update_start && update != 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_set <= 3'd0;
      window_busy <= 1'b0;
      window_count <= 16'd0;
      interval <= 8'd0;
      solved_windows <= 16'd0;
      update_cycles_max <= 8'd0;
      window_cycles_max <= 16'd0;
    end else begin
      if (begin_load) begin
        active <= 1'b1;
        active_set <= descriptor[34:32];
      end else if (end_transfer) begin
        active <= 1'b0;
      end

      if (window_start) begin
        window_busy <= 1'b1;
        window_count <= 16'd1;
      end else if (end_transfer) begin
        window_busy <= 1'b0;
      end else if (window_busy && window_count != 16'hffff) begin
        window_count <= window_count + 16'd1;
      end

      if (update_start) begin
        interval <= 8'd1;
      end else if (interval != 8'hff) begin
        interval <= interval + 8'd1;
      end

      // A clear acts before an event of the same cycle
      if (clear_counters) begin
        solved_windows <= end_transfer ? 16'd1 : 16'd0;
      end else if (end_transfer) begin
        solved_windows <= solved_windows + 16'd1;
      end

      if (interval_record && (clear_counters || interval > update_cycles_max)) begin
        update_cycles_max <= interval;
      end else if (clear_counters) begin
        update_cycles_max <= 8'd0;
      end

      if (end_transfer && (clear_counters || window_count > window_cycles_max)) begin
        window_cycles_max <= window_count;
      end else if (clear_counters) begin
        window_cycles_max <= 16'd0;
      end
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) !item_load || item_free);
  assert property (@(posedge clk) disable iff (!rst_n) !wave_read_valid || {quads_returned, 2'b00} <= shifted + 7'd1);
  assert property (@(posedge clk) disable iff (!rst_n) !coef_read_valid || (state != Idle && state != Finish));

endmodule
