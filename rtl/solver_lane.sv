// One multiply lane of the solver.
// The lane serves head positions LANE, LANE + LANES and so on. In the dot pass
// it multiplies a head register by its tap, in the residual pass the delta of
// the coefficient by the tap, and in the following cycle it subtracts the
// rounded correction from the same head register for the ring to write back.
module solver_lane #(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic [unfolder_pkg::GROUPS-1:0][17:0] head_values,
  input  logic [1:0][unfolder_pkg::GROUPS-1:0][15:0] taps,
  input  logic phase,
  input  logic [1:0] tap_group,
  input  logic [1:0] head_group,
  input  logic residual,
  input  logic [16:0] delta,
  input  logic [5:0] column,
  output logic [33:0] product,
  output logic [17:0] write_data
);

  import unfolder_pkg::*;

  // Operand selection
  logic signed [17:0] head_selected;
  logic signed [17:0] multiplicand;
  logic signed [15:0] tap;

  always_comb begin
    head_selected = head_values[0];
    tap = taps[phase][0];
    for (int g = 1; g < GROUPS; g++) begin
      if (head_group == 2'(g)) begin
        head_selected = head_values[g];
      end
      if (tap_group == 2'(g)) begin
        tap = taps[phase][g];
      end
    end
  end

  assign multiplicand = residual ? {delta[16], delta} : head_selected;

  // Product and edge mask
  logic signed [33:0] product_q;
  logic masked;
  logic [6:0] position;

  assign position = {1'b0, column} + 7'(tap_group) * 7'(LANES) + 7'(LANE);

  always_ff @(posedge clk) begin
    product_q <= multiplicand * tap;
    masked <= position > 7'd63;
  end

  assign product = product_q;

  // Rounded correction, zero past sample 63
  logic signed [18:0] correction;
  logic signed [19:0] difference;

  assign correction = masked ? 19'sd0 : 19'((product_q + 34'sd16384) >>> 15);
  assign difference = 20'(head_selected) - 20'(correction);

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
