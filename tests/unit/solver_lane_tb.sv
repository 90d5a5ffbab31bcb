// Solver lanes under the control's enable schedule, against products and ring writes computed here,
// and holding every operand, product and head register while the enables are low
`timescale 1ns / 1ps
module solver_lane_tb;

  import unfolder_pkg::*;

  localparam realtime HALF = 4.1665ns;
  localparam int STEPS = 2 * GROUPS + 7;
  localparam int LAST_STEP = STEPS - 1;
  localparam int UPDATES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [GROUPS-1:0][17:0]      head_values;
  logic [1:0][GROUPS-1:0][15:0] taps;
  logic                         phase_next = 1'b0;
  logic [1:0]                   group_next = '0;
  logic                         residual_next = 1'b0;
  logic                         issue_next = 1'b0;
  logic                         prepare_next = 1'b0;
  logic [16:0]                  delta;
  logic [5:0]                   column = '0;

  always #(HALF) clk = ~clk;

  // Schedule as the control decodes it, one cycle ahead of the step
  typedef enum {Load, Sweep, Hold} mode_t;

  mode_t mode = Hold;
  bit    running = 1'b0;
  int    step = 0;
  int    update = 0;
  mode_t mode_next;
  bit    running_next;
  int    step_next;
  int    update_next;

  function automatic void decode(input mode_t mode_n, input bit running_n, input int step_n, input int update_n);
    bit dot_pass;
    bit residual_pass;
    bit issue_follows;
    dot_pass = running_n && step_n < GROUPS;
    residual_pass = running_n && step_n >= GROUPS + 5 && step_n <= 2 * GROUPS + 4;
    issue_follows = step_n == LAST_STEP || step_n < GROUPS - 1 || (step_n >= GROUPS + 4 && step_n <= 2 * GROUPS + 3);
    issue_next = dot_pass || residual_pass;
    residual_next = residual_pass;
    group_next = dot_pass ? 2'(step_n) : 2'(step_n - (GROUPS + 5));
    phase_next = update_n[0];
    prepare_next = mode_n != Hold && ((running_n && issue_follows) || mode_n == Load || (mode_n == Sweep && !running_n));
  endfunction

  // Operands of the current cycle, all random
  task automatic randomize_inputs();
    int kind = $urandom_range(3);
    for (int g = 0; g < GROUPS; g++) begin
      head_values[g] = kind == 0 ? 18'($signed($urandom_range(200)) - 100) : 18'($urandom);
      taps[0][g] = 16'($urandom);
      taps[1][g] = 16'($urandom);
    end
    case (kind)
      0: delta = 17'($signed($urandom_range(64)) - 32);
      1: delta = 17'($signed($urandom_range(2000)) - 1000);
      default: delta = 17'($urandom);
    endcase
  endtask

  // Lanes, each with its own check
  int errors = 0;
  int checked_products = 0;
  int checked_writes = 0;
  int held_cycles = 0;
  int masked_taps = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $error("solver_lane: %s at %0t", message, $realtime);
    end
  endtask

  function automatic logic [17:0] ring_write(input logic signed [17:0] head, input logic signed [33:0] product);
    longint value = longint'(head) - ((longint'(product) + 64'sd16384) >>> 15);
    if (value > 131071) return 18'h1ffff;
    if (value < -131072) return 18'h20000;
    return 18'(value);
  endfunction

  bit hold_check = 1'b0;
  bit load_check = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [33:0] product;
    logic [17:0] write_data;

    solver_lane #(
      .LANE(lane)
    ) dut (
      .clk(clk),
      .rst_n(rst_n),
      .head_values(head_values),
      .taps(taps),
      .phase_next(phase_next),
      .group_next(group_next),
      .residual_next(residual_next),
      .issue_next(issue_next),
      .prepare_next(prepare_next),
      .delta(delta),
      .column(column),
      .product(product),
      .write_data(write_data)
    );

    // Reference pipeline: operands at the end of an issue cycle, the product a cycle later
    bit                 issue_now = 1'b0;
    int                 issue_step;
    int                 issue_update;
    bit                 operand_valid = 1'b0;
    bit                 operand_residual;
    logic signed [17:0] operand;
    logic signed [15:0] operand_tap;
    logic signed [17:0] operand_head;
    bit                 product_known = 1'b0;
    bit                 write_known = 1'b0;
    logic signed [33:0] expected_product;
    logic signed [17:0] expected_head;

    // Which banks load at this edge, by the schedule
    bit prepare_now = 1'b0;
    bit edge_operand = 1'b0;
    bit edge_head = 1'b0;
    bit edge_product = 1'b0;
    bit edge_head_product = 1'b0;
    bit edge_select = 1'b0;

    always @(posedge clk) begin
      edge_operand = issue_now;
      edge_head = 1'b0;
      edge_product = operand_valid;
      edge_head_product = operand_valid && operand_residual;
      edge_select = prepare_now;
      prepare_now = prepare_next;
      if (operand_valid) begin
        expected_product = operand * operand_tap;
        product_known = 1'b1;
        write_known = operand_residual;
        if (operand_residual) expected_head = operand_head;
      end
      operand_valid = 1'b0;
      if (issue_now) begin
        int group;
        int position;
        bit residual_pass;
        residual_pass = issue_step >= GROUPS + 5;
        group = residual_pass ? issue_step - (GROUPS + 5) : issue_step;
        position = column + group * LANES + lane;
        operand_valid = 1'b1;
        operand_residual = residual_pass;
        operand = residual_pass ? {delta[16], delta} : head_values[group];
        operand_tap = position > 63 ? 16'sd0 : taps[issue_update % 2][group];
        operand_head = head_values[group];
        edge_head = residual_pass;
        masked_taps += position > 63;
      end
      // the schedule's next values stay put across the edge, unlike its current ones
      issue_now = issue_next;
      issue_step = step_next;
      issue_update = update_next;
    end

    always @(negedge clk) begin
      if (product_known && load_check) begin
        checked_products++;
        if (product !== expected_product) begin
          fail($sformatf("lane %0d product %h, %h expected", lane, product, expected_product));
        end
      end
      if (write_known && load_check) begin
        checked_writes++;
        if (write_data !== ring_write(expected_head, expected_product)) begin
          fail($sformatf("lane %0d write_data %h, %h expected", lane, write_data,
                         ring_write(expected_head, expected_product)));
        end
      end
    end

    // Registers that must hold while the enables are low
    typedef struct packed {
      logic [17:0]             multiplicand_q;
      logic [15:0]             tap_q;
      logic [17:0]             head_operand;
      logic [33:0]             product_q;
      logic [17:0]             head_product;
      logic [GROUPS-1:0]       head_select;
      logic [1:0][GROUPS-1:0]  tap_select;
      logic [1:0]              tap_group;
      logic                    residual;
      logic [33:0]             product;
      logic [17:0]             write_data;
    } held_t;

    held_t present;
    held_t snapshot;
    bit    snapped = 1'b0;

    assign present = {dut.multiplicand_q, dut.tap_q, dut.head_operand, dut.product_q, dut.head_product,
                      dut.head_select, dut.tap_select, dut.tap_group, dut.residual, product, write_data};

    // Each bank changes only at its own load edges, and the operands load the
    // values computed here
    held_t last;
    bit    tracking = 1'b0;

    task automatic check_load(input string name, input bit changed, input bit scheduled);
      if (changed && !scheduled) fail($sformatf("lane %0d %s loaded outside its cycles", lane, name));
    endtask

    always @(negedge clk) begin
      logic [3:0] enables;
      logic [3:0] scheduled;
      if (tracking && load_check) begin
        enables = {dut.prepare, dut.issue, dut.product_load, dut.head_load};
        scheduled = {prepare_now, issue_now, operand_valid, operand_valid && operand_residual};
        if (enables !== scheduled) begin
          fail($sformatf("lane %0d enables prepare, issue, product and head %b, %b expected", lane, enables, scheduled));
        end
        check_load("multiplicand_q", present.multiplicand_q !== last.multiplicand_q, edge_operand);
        check_load("tap_q", present.tap_q !== last.tap_q, edge_operand);
        check_load("head_operand", present.head_operand !== last.head_operand, edge_head);
        check_load("product_q", present.product_q !== last.product_q, edge_product);
        check_load("head_product", present.head_product !== last.head_product, edge_head_product);
        check_load("selects", {present.head_select, present.tap_select, present.tap_group, present.residual}
                   !== {last.head_select, last.tap_select, last.tap_group, last.residual}, edge_select);
        if (edge_operand && (present.multiplicand_q !== operand || present.tap_q !== operand_tap)) begin
          fail($sformatf("lane %0d operands %h and %h, %h and %h expected", lane, present.multiplicand_q, present.tap_q,
                         operand, operand_tap));
        end
        if (edge_head && present.head_operand !== operand_head) begin
          fail($sformatf("lane %0d head_operand %h, %h expected", lane, present.head_operand, operand_head));
        end
      end
      last = present;
      tracking = rst_n;
    end

    always @(negedge clk) begin
      if (!hold_check) begin
        snapped = 1'b0;
      end else if (!snapped) begin
        snapshot = present;
        snapped = 1'b1;
        if ($isunknown(present)) fail($sformatf("lane %0d holds unknown bits before the hold: %h", lane, present));
      end else begin
        if (lane == 0) held_cycles++;
        check_load("multiplicand_q while idle", present.multiplicand_q !== snapshot.multiplicand_q, 1'b0);
        check_load("tap_q while idle", present.tap_q !== snapshot.tap_q, 1'b0);
        check_load("head_operand while idle", present.head_operand !== snapshot.head_operand, 1'b0);
        check_load("product_q while idle", present.product_q !== snapshot.product_q, 1'b0);
        check_load("head_product while idle", present.head_product !== snapshot.head_product, 1'b0);
        if (present !== snapshot) begin
          fail($sformatf("lane %0d selects or outputs moved while idle: %h, %h before", lane, present, snapshot));
        end
      end
    end
  end

  // Steps advance at each edge
  always @(posedge clk) begin
    mode = mode_next;
    running = running_next;
    step = step_next;
    update = update_next;
  end

  // One cycle of the schedule: the next state is set up and decoded, and the
  // operands change, half a cycle before the edge
  task automatic cycle(input mode_t mode_n, input bit running_n, input int step_n, input int update_n);
    @(negedge clk);
    mode_next = mode_n;
    running_next = running_n;
    step_next = step_n;
    update_next = update_n;
    decode(mode_n, running_n, step_n, update_n);
    randomize_inputs();
    column = 6'(update >> 1);
  endtask

  // Enables low and everything else moving at random
  task automatic hold_stretch(input int cycles, input int next);
    for (int i = 0; i < cycles; i++) begin
      cycle(Hold, 1'b0, 0, next);
      issue_next = 1'b0;
      prepare_next = 1'b0;
      phase_next = 1'($urandom);
      group_next = 2'($urandom);
      residual_next = 1'($urandom);
      column = 6'($urandom);
      if (i == 3) hold_check = 1'b1;
    end
    @(negedge clk);
    hold_check = 1'b0;
  endtask

  int current;

  initial begin
    randomize_inputs();
    repeat (3) @(posedge clk);
    #(1ns) rst_n = 1'b1;

    // window load, then the sweeps with stalls and idle stretches between updates
    repeat (5) cycle(Load, 1'b0, 0, 0);
    load_check = 1'b1;
    // The last step of an update already names the next one, so a stall
    // after it carries the next update's number.
    current = $urandom_range(127);
    for (int count = 0; count < UPDATES; count++) begin
      int next;
      next = $urandom_range(127);
      for (int s = 0; s < STEPS; s++) begin
        cycle(Sweep, 1'b1, s, current);
      end
      if (count > 1 && $urandom_range(9) == 0) begin
        cycle(Sweep, 1'b0, 0, next);
        hold_stretch($urandom_range(8, 40), next);
        cycle(Sweep, 1'b0, 0, next);
      end else begin
        repeat ($urandom_range(3) == 0 ? $urandom_range(1, 4) : 0) cycle(Sweep, 1'b0, 0, next);
      end
      current = next;
    end
    repeat (4) cycle(Hold, 1'b0, 0, current);

    if (held_cycles < 1000 || checked_writes < 1000 || masked_taps == 0) begin
      fail($sformatf("too little covered: %0d idle cycles, %0d writes, %0d masked taps",
                     held_cycles, checked_writes, masked_taps));
    end
    $display("solver_lane: %0d lanes, %0d updates, %0d products and %0d ring writes checked, %0d idle cycles held, %0d taps masked",
             LANES, UPDATES, checked_products, checked_writes, held_cycles, masked_taps);
    if (errors == 0) begin
      $display("solver_lane: PASS");
    end else begin
      $error("solver_lane: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
