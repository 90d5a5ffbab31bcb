// Solver sequencer through whole windows, its per-step controls against the update schedule
`timescale 1ns / 1ps
module solver_control_tb;

  import unfolder_pkg::*;

  localparam realtime HALF = 4.1665ns;
  localparam int STEPS = 2 * GROUPS + 8;
  localparam int WINDOWS = 2;
  localparam int CYCLE_LIMIT = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        window_available = 1'b0;
  logic [4:0]  window_slot = 5'd3;
  logic        window_release;
  logic        wave_read_request;
  logic [4:0]  wave_read_slot;
  logic [3:0]  wave_read_quad;
  logic        wave_read_grant;
  logic        wave_read_valid;
  logic        coef_request;
  logic        coef_write;
  logic [5:0]  coef_address;
  logic [37:0] descriptor = 38'h15_0000_1234;
  logic        coef_read_valid;
  logic        kernel_read_request;
  logic [7:0]  kernel_read_address;
  logic        kernel_read_valid;
  logic        kernel_write;
  logic [4:0]  kernel_write_index;
  logic        recip_read_request;
  logic [7:0]  recip_read_address;
  logic        recip_read_valid;
  logic        load_shift;
  logic        load_zero;
  logic [TAPS-1:0]   head_shift;
  logic [TAPS-1:0]   head_write;
  logic [GROUPS-1:0] head_enable;
  logic [3:0]        bank_shift;
  logic [1:0]  lane_group;
  logic        lane_residual;
  logic        lane_phase;
  logic        lane_issue;
  logic        lane_prepare;
  logic [5:0]  column;
  logic        accumulate;
  logic        first;
  logic        scale;
  logic        combine;
  logic        round;
  logic        clamp;
  logic        store;
  logic [1:0]  field;
  logic        first_sweep;
  logic        word_load;
  logic [15:0] coefficient = '0;
  logic        item_valid;
  logic        item_ready = 1'b1;
  logic [1:0]  item_kind;
  logic [63:0] item_data;
  logic        active;
  logic [2:0]  active_set;
  logic [15:0] solved_windows;
  logic [7:0]  update_cycles_max;
  logic [15:0] window_cycles_max;

  solver_control dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .window_available(window_available),
    .window_slot(window_slot),
    .window_release(window_release),
    .wave_read_request(wave_read_request),
    .wave_read_slot(wave_read_slot),
    .wave_read_quad(wave_read_quad),
    .wave_read_grant(wave_read_grant),
    .wave_read_valid(wave_read_valid),
    .coef_request(coef_request),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .descriptor(descriptor),
    .coef_read_valid(coef_read_valid),
    .kernel_read_request(kernel_read_request),
    .kernel_read_address(kernel_read_address),
    .kernel_read_valid(kernel_read_valid),
    .kernel_write(kernel_write),
    .kernel_write_index(kernel_write_index),
    .recip_read_request(recip_read_request),
    .recip_read_address(recip_read_address),
    .recip_read_valid(recip_read_valid),
    .load_shift(load_shift),
    .load_zero(load_zero),
    .head_shift(head_shift),
    .head_write(head_write),
    .head_enable(head_enable),
    .bank_shift(bank_shift),
    .lane_group(lane_group),
    .lane_residual(lane_residual),
    .lane_phase(lane_phase),
    .lane_issue(lane_issue),
    .lane_prepare(lane_prepare),
    .column(column),
    .accumulate(accumulate),
    .first(first),
    .scale(scale),
    .combine(combine),
    .round(round),
    .clamp(clamp),
    .store(store),
    .field(field),
    .first_sweep(first_sweep),
    .word_load(word_load),
    .coefficient(coefficient),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_kind(item_kind),
    .item_data(item_data),
    .clear_counters(1'b0),
    .active(active),
    .active_set(active_set),
    .solved_windows(solved_windows),
    .update_cycles_max(update_cycles_max),
    .window_cycles_max(window_cycles_max)
  );

  always #(HALF) clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("solver_control: %s at %0t", message, $realtime);
    end
  endtask

  // Memories: every read granted, data three cycles later. The waveform
  // store grants a read only in a cycle without a trigger write and without
  // a grant in the cycle before, and its data is valid four cycles after the
  // grant. Trigger writes come at random, never in two cycles in a row.
  logic [2:0] coef_pipe = '0;
  logic [2:0] kernel_pipe = '0;
  logic [2:0] recip_pipe = '0;
  logic [3:0] wave_pipe = '0;
  logic       trigger_write = 1'b0;

  assign wave_read_grant = wave_read_request && !trigger_write && !wave_pipe[0];
  assign coef_read_valid = coef_pipe[2];
  assign kernel_read_valid = kernel_pipe[2];
  assign recip_read_valid = recip_pipe[2];
  assign wave_read_valid = wave_pipe[3];

  always @(negedge clk) begin
    trigger_write <= !trigger_write && $urandom_range(2) == 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_pipe <= '0;
      kernel_pipe <= '0;
      recip_pipe <= '0;
      wave_pipe <= '0;
    end else begin
      coef_pipe <= {coef_pipe[1:0], coef_request & ~coef_write};
      kernel_pipe <= {kernel_pipe[1:0], kernel_read_request};
      recip_pipe <= {recip_pipe[1:0], recip_read_request};
      wave_pipe <= {wave_pipe[2:0], wave_read_grant};
    end
  end

  // Hit writer: takes items, now and then after a wait
  always @(negedge clk) begin
    item_ready <= $urandom_range(4) != 0;
    coefficient <= $urandom_range(3) == 0 ? 16'($urandom) : 16'd0;
  end

  // Schedule of each update, counted from its first cycle. The sequencer's
  // running flag marks the cycles of updates and nothing else here. Every
  // window has 4 sweeps of 128 updates, so the update's place in its window
  // follows from the count of updates so far.
  int  step_count = 0;
  bit  was_running = 1'b0;
  int  updates = 0;
  int  update_index = 0;
  int  sweep_index = 0;
  bit  phase_one = 1'b0;
  bit  running;

  // ring advances: 80 in the load, 64 in each sweep and 16 after each of
  // the first three
  int  realign_left = 0;
  int  load_shifts = 0;
  int  sweep_advances = 0;
  int  realign_advances = 0;
  int  write_backs = 0;
  int  coefficient_reads = 0;

  assign running = dut.running;

  always @(negedge clk) begin
    if (rst_n) begin
      bit shift_expected;
      bit in_realign;

      if (running === 1'b1) begin
        step_count = (!was_running || step_count == STEPS - 1) ? 0 : step_count + 1;
        if (step_count == 0) begin
          updates++;
          update_index = (updates - 1) % 128;
          sweep_index = ((updates - 1) % 512) / 128;
          phase_one = update_index % 2 == 1;
          if (realign_left != 0) fail($sformatf("update started with %0d realign advances left", realign_left));
        end
      end
      was_running = running === 1'b1;

      if (accumulate !== (was_running && step_count >= 2 && step_count <= GROUPS + 1)) begin
        fail($sformatf("accumulate %b in step %0d", accumulate, was_running ? step_count : -1));
      end
      if (first !== (was_running && step_count == 2)) fail($sformatf("first %b in step %0d", first, step_count));
      if (scale !== (was_running && step_count == GROUPS + 2)) fail($sformatf("scale %b in step %0d", scale, step_count));
      if (combine !== (was_running && step_count == GROUPS + 3)) begin
        fail($sformatf("combine %b in step %0d", combine, step_count));
      end
      if (round !== (was_running && step_count == GROUPS + 4)) fail($sformatf("round %b in step %0d", round, step_count));
      if (clamp !== (was_running && step_count == GROUPS + 5)) fail($sformatf("clamp %b in step %0d", clamp, step_count));
      if (store !== (was_running && step_count == GROUPS + 6)) fail($sformatf("store %b in step %0d", store, step_count));

      // each group written into the ring in its own step, G + 8 onwards
      for (int k = 0; k < TAPS; k++) begin
        if (head_write[k] !== (was_running && step_count == GROUPS + 8 + k / LANES)) begin
          fail($sformatf("head_write[%0d] %b in step %0d", k, head_write[k], was_running ? step_count : -1));
        end
      end

      // every copy of the shift command agrees, and a head group's clock
      // runs when it shifts or is written
      if (head_shift !== {TAPS{head_shift[0]}} || bank_shift !== {4{head_shift[0]}}) begin
        fail($sformatf("shift copies differ: head %h, banks %b", head_shift, bank_shift));
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (head_enable[g] !== (head_shift[0] || |head_write[g * LANES +: LANES])) begin
          fail($sformatf("head_enable[%0d] %b with shift %b and writes %h", g, head_enable[g], head_shift[0],
                         head_write));
        end
      end

      // the last write of phase 1 advances the ring, the 16 cycles after the
      // last update of each of the first three sweeps realign it, and the
      // load shifts it otherwise
      in_realign = !was_running && realign_left > 0;
      if (was_running) begin
        shift_expected = step_count == STEPS - 1 && phase_one;
      end else if (in_realign) begin
        shift_expected = 1'b1;
      end else begin
        shift_expected = load_shift === 1'b1;
      end
      if (head_shift[0] !== shift_expected) begin
        fail($sformatf("head_shift %b in step %0d of update %0d, sweep %0d, %0d realign advances left",
                       head_shift[0], was_running ? step_count : -1, update_index, sweep_index, realign_left));
      end
      if (load_shift === 1'b1 && (was_running || in_realign)) fail("load_shift inside a sweep");
      if (load_shift === 1'b1) load_shifts++;
      if (was_running && head_shift[0] === 1'b1) sweep_advances++;
      if (in_realign && head_shift[0] === 1'b1) begin
        realign_advances++;
        realign_left--;
      end
      if (was_running && step_count == STEPS - 1 && update_index == 127 && sweep_index < 3) realign_left = 16;

      // coefficient words: written in step G + 7 of the fourth update of a
      // word and the next one read in step G + 8. The words hold the last
      // window's coefficients until the first sweep has written them, so
      // none is read for the first sweep.
      if (coef_request === 1'b1 && coef_write === 1'b1) begin
        write_backs++;
        if (!was_running || step_count != GROUPS + 7 || update_index % 4 != 3
            || coef_address != 6'(update_index / 4)) begin
          fail($sformatf("coefficient word %0d written in step %0d of update %0d", coef_address,
                         was_running ? step_count : -1, update_index));
        end
      end else if (was_running && step_count == GROUPS + 7 && update_index % 4 == 3 && sweep_index < 3) begin
        fail($sformatf("coefficient word %0d not written back after update %0d of sweep %0d", update_index / 4,
                       update_index, sweep_index));
      end
      if (coef_request === 1'b1 && coef_write !== 1'b1) coefficient_reads++;
      if (coef_request === 1'b1 && coef_write !== 1'b1 && (was_running || in_realign)) begin
        if (!was_running || step_count != GROUPS + 8 || update_index % 4 != 3
            || coef_address != 6'(((update_index + 1) % 128) / 4)) begin
          fail($sformatf("coefficient word %0d read in step %0d of update %0d", coef_address,
                         was_running ? step_count : -1, update_index));
        end
      end

      // the lane's issue, one step ahead, inside an update
      if (was_running && step_count < STEPS - 1) begin
        int next_step;
        bit dot;
        bit residual;
        next_step = step_count + 1;
        dot = next_step < GROUPS;
        residual = next_step >= GROUPS + 6 && next_step <= 2 * GROUPS + 5;
        if (lane_issue !== (dot || residual)) fail($sformatf("lane_issue %b before step %0d", lane_issue, next_step));
        if (dot && (lane_residual !== 1'b0 || lane_group !== 2'(next_step))) begin
          fail($sformatf("lane group %0d, residual %b before step %0d", lane_group, lane_residual, next_step));
        end
        if (residual && (lane_residual !== 1'b1 || lane_group !== 2'(next_step - GROUPS - 6))) begin
          fail($sformatf("lane group %0d, residual %b before step %0d", lane_group, lane_residual, next_step));
        end
      end
    end
  end

  // Windows offered one after another, each held until the solver releases it
  int windows_left = WINDOWS;
  int ends = 0;

  always @(negedge clk) begin
    window_available <= windows_left > 0;
  end

  always @(posedge clk) begin
    if (rst_n && window_release === 1'b1) windows_left--;
    if (rst_n && item_valid === 1'b1 && item_ready && item_kind == 2'd2) ends++;
  end

  int cycles = 0;

  initial begin
    repeat (3) @(posedge clk);
    #(1ns) rst_n = 1'b1;

    while (ends < WINDOWS && cycles < CYCLE_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    repeat (10) @(negedge clk);

    if (ends != WINDOWS) fail($sformatf("%0d windows ended in %0d cycles, %0d expected", ends, cycles, WINDOWS));
    if (updates != WINDOWS * 4 * 128) fail($sformatf("%0d updates, %0d expected", updates, WINDOWS * 4 * 128));
    if (load_shifts != WINDOWS * 80) fail($sformatf("%0d load shifts, %0d expected", load_shifts, WINDOWS * 80));
    if (sweep_advances != WINDOWS * 4 * 64) begin
      fail($sformatf("%0d advances in sweeps, %0d expected", sweep_advances, WINDOWS * 4 * 64));
    end
    if (realign_advances != WINDOWS * 3 * 16) begin
      fail($sformatf("%0d realign advances, %0d expected", realign_advances, WINDOWS * 3 * 16));
    end
    if (write_backs < WINDOWS * 3 * 32) fail($sformatf("%0d coefficient words written back", write_backs));
    // a descriptor and the words of sweeps 1 to 3 for each window
    if (coefficient_reads != WINDOWS * (1 + 3 * 32)) begin
      fail($sformatf("%0d coefficient memory reads, %0d expected", coefficient_reads, WINDOWS * (1 + 3 * 32)));
    end
    $display("solver_control: %0d windows, %0d updates checked step by step in %0d cycles, %0d ring shifts, %0d %s",
             ends, updates, cycles, load_shifts + sweep_advances + realign_advances, write_backs,
             "coefficient words written back");
    if (errors == 0) begin
      $display("solver_control: PASS");
    end else begin
      $error("solver_control: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
