// One multiply lane of the solver.
// The lane serves head positions LANE, LANE + LANES and so on. In the dot pass
// it multiplies a head register by its tap, in the residual pass the delta of
// the coefficient by the tap. Operands are registered a cycle ahead of the
// multiply. The head value of the residual pass travels with its product,
// which is safe because no position of a group is written before the group's
// own write, and the rounded correction is subtracted from it for the ring.
// Every register bank loads only in the cycles whose value is used, so the
// lane holds still between issues and while the solver is idle.
module solver_lane #(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [unfolder_pkg::GROUPS-1:0][17:0] head_values,
  input  logic [1:0][unfolder_pkg::GROUPS-1:0][15:0] taps,
  input  logic phase_next,
  input  logic [1:0] group_next,
  input  logic residual_next,
  input  logic issue_next,
  input  logic prepare_next,
  input  logic [16:0] delta,
  input  logic [5:0] column,
  output logic [33:0] product,
  output logic [17:0] write_data
);

  import unfolder_pkg::*;

  // Own selects, one-hot, so that the operand multiplexers start at a register
  logic [GROUPS-1:0] head_select;
  logic [1:0][GROUPS-1:0] tap_select;
  logic [1:0] tap_group;
  logic residual;

  // Load enables, registered so that they settle early for the clock gates
  logic prepare;
  logic issue;
  logic product_load;
  logic head_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare <= 1'b0;
      issue <= 1'b0;
      product_load <= 1'b0;
      head_load <= 1'b0;
    end else begin
      prepare <= prepare_next;
      issue <= issue_next;
      product_load <= issue;
      head_load <= issue && residual;
    end
  end

  // The selects load only in the cycle before an issue and keep their last
  // decode in between, so residual is qualified by issue wherever it gates a
  // load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_select <= GROUPS'(1);
      tap_select <= (2 * GROUPS)'(1);
      tap_group <= 2'd0;
      residual <= 1'b0;
    end else if (prepare) begin
      for (int g = 0; g < GROUPS; g++) begin
        head_select[g] <= group_next == 2'(g);
        tap_select[0][g] <= !phase_next && group_next == 2'(g);
        tap_select[1][g] <= phase_next && group_next == 2'(g);
      end
      tap_group <= group_next;
      residual <= residual_next;
    end
  end

  // Operand selection
  logic signed [17:0] head_selected;
  logic signed [17:0] multiplicand;
  logic signed [15:0] tap;

  always_comb begin
    head_selected = '0;
    tap = '0;
    for (int g = 0; g < GROUPS; g++) begin
      head_selected = head_selected | (head_values[g] & {18{head_select[g]}});
      tap = tap | (taps[0][g] & {16{tap_select[0][g]}}) | (taps[1][g] & {16{tap_select[1][g]}});
    end
  end

  assign multiplicand = residual ? {delta[16], delta} : head_selected;

  // Operand and product registers. A tap past sample 63 is zeroed at the
  // operand, which masks its correction and changes no dot product, since
  // the guard positions hold zero. The rounding constant of the correction
  // enters the multiply as one more addend.
  logic signed [17:0] multiplicand_q;
  logic signed [15:0] tap_q;
  logic signed [33:0] product_q;
  logic signed [17:0] head_operand;
  logic signed [17:0] head_product;
  logic [6:0] position;

  assign position = {1'b0, column} + 7'(tap_group) * 7'(LANES) + 7'(LANE);

  always_ff @(posedge clk) begin
    if (issue) begin
      multiplicand_q <= multiplicand;
      tap_q <= position > 7'd63 ? 16'sd0 : tap;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && residual) begin
      head_operand <= head_selected;
    end
  end

  always_ff @(posedge clk) begin
    if (product_load) begin
      product_q <= multiplicand_q * tap_q;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_product <= head_operand;
    end
  end

  assign product = product_q;

  // Corrected head value. The correction rounds to (product + 2^14) >>> 15,
  // which is the product's bits from 15 up plus bit 14, so the rounding and
  // the subtraction share one adder: head + ~upper + ~bit 14.
  logic signed [19:0] upper_inverted;
  logic signed [19:0] difference;

  assign upper_inverted = ~20'(signed'(product_q[33:15]));
  assign difference = 20'(head_product) + upper_inverted + 20'(!product_q[14]);

  always_comb begin
    if (difference > 20'sd131071) begin
      write_data = 18'h1ffff;
    end else if (difference < -20'sd131072) begin
      write_data = 18'h20000;
    end else begin
      write_data = difference[17:0];
    end
  end

endmodule
