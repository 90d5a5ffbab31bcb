// Solver sequencer through whole windows, its per-step controls against the update schedule
`timescale 1ns / 1ps
module solver_control_tb;

  import unfolder_pkg::*;

  localparam realtime HALF = 4.1665ns;
  localparam int STEPS = 2 * GROUPS + 7;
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
  logic        advance;
  logic        write;
  logic [1:0]  head_group;
  logic [1:0]  lane_group;
  logic        lane_residual;
  logic        lane_phase;
  logic        lane_issue;
  logic        lane_prepare;
  logic [5:0]  column;
  logic        accumulate;
  logic        first;
  logic        scale;
  logic        round;
  logic        clamp;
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
    .advance(advance),
    .write(write),
    .head_group(head_group),
    .lane_group(lane_group),
    .lane_residual(lane_residual),
    .lane_phase(lane_phase),
    .lane_issue(lane_issue),
    .lane_prepare(lane_prepare),
    .column(column),
    .accumulate(accumulate),
    .first(first),
    .scale(scale),
    .round(round),
    .clamp(clamp),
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

  // Memories: every read granted, data three cycles later
  logic [2:0] coef_pipe = '0;
  logic [2:0] kernel_pipe = '0;
  logic [2:0] recip_pipe = '0;
  logic [2:0] wave_pipe = '0;

  assign wave_read_grant = wave_read_request;
  assign coef_read_valid = coef_pipe[2];
  assign kernel_read_valid = kernel_pipe[2];
  assign recip_read_valid = recip_pipe[2];
  assign wave_read_valid = wave_pipe[2];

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
      wave_pipe <= {wave_pipe[1:0], wave_read_grant};
    end
  end

  // Hit writer: takes items, now and then after a wait
  always @(negedge clk) begin
    item_ready <= $urandom_range(4) != 0;
    coefficient <= $urandom_range(3) == 0 ? 16'($urandom) : 16'd0;
  end

  // Schedule of each update, counted from its first cycle. The sequencer's
  // running flag marks the cycles of updates and nothing else here.
  int  step_count = 0;
  bit  was_running = 1'b0;
  int  updates = 0;
  bit  running;

  assign running = dut.running;

  always @(negedge clk) begin
    if (rst_n) begin
      if (running === 1'b1) begin
        step_count = (!was_running || step_count == STEPS - 1) ? 0 : step_count + 1;
        if (step_count == 0) updates++;
      end
      was_running = running === 1'b1;

      if (accumulate !== (was_running && step_count >= 2 && step_count <= GROUPS + 1)) begin
        fail($sformatf("accumulate %b in step %0d", accumulate, was_running ? step_count : -1));
      end
      if (was_running && first !== (step_count == 2)) fail($sformatf("first %b in step %0d", first, step_count));
      if (scale !== (was_running && step_count == GROUPS + 2)) fail($sformatf("scale %b in step %0d", scale, step_count));
      if (round !== (was_running && step_count == GROUPS + 3)) fail($sformatf("round %b in step %0d", round, step_count));
      if (clamp !== (was_running && step_count == GROUPS + 4)) fail($sformatf("clamp %b in step %0d", clamp, step_count));
      if (write !== (was_running && step_count >= GROUPS + 7)) fail($sformatf("write %b in step %0d", write, step_count));
      // the lane's issue, one step ahead, inside an update
      if (was_running && step_count < STEPS - 1) begin
        int next_step;
        bit issue;
        next_step = step_count + 1;
        issue = next_step < GROUPS || (next_step >= GROUPS + 5 && next_step <= 2 * GROUPS + 4);
        if (lane_issue !== issue) fail($sformatf("lane_issue %b before step %0d", lane_issue, next_step));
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
    $display("solver_control: %0d windows, %0d updates checked step by step in %0d cycles", ends, updates, cycles);
    if (errors == 0) begin
      $display("solver_control: PASS");
    end else begin
      $error("solver_control: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
