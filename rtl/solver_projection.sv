// Coefficient step of one update, in four stages after the dot product.
// The scaled product is multiplied by the column's reciprocal in two halves,
// the halves are summed and rounded to a step, and the new coefficient is
// clamped to 0..65535. The four coefficients of the current coefficient word
// are held here between their read from and write back to the coefficient
// memory.
module solver_projection (
  input  logic clk,
  input  logic scan_en,
  input  logic reciprocal_load,
  input  logic [15:0] reciprocal_data,
  input  logic [27:0] dot_shifted,
  input  logic scale,
  input  logic combine,
  input  logic round,
  input  logic clamp,
  input  logic store,
  input  logic [1:0] field,
  input  logic first_sweep,
  input  logic word_load,
  input  logic [63:0] word_data,
  output logic [63:0] word,
  output logic [15:0] coefficient,
  output logic [16:0] delta
);

  // Reciprocal of the next column
  logic [15:0] reciprocal;

  always_ff @(posedge clk) begin
    if (reciprocal_load) begin
      reciprocal <= reciprocal_data;
    end
  end

  // Scale and first multiply stage. The low 24 bits are multiplied while the
  // saturation of g >>> 10 is decided beside them, and a saturated value is
  // replaced by its step later on.
  logic signed [31:0] partial_low;
  logic signed [31:0] partial_high;
  logic limit;
  logic limit_negative;

  always_ff @(posedge clk) begin
    if (scale) begin
      partial_low <= signed'(dot_shifted[23:0]) * signed'({1'b0, reciprocal[7:0]});
      partial_high <= signed'(dot_shifted[23:0]) * signed'({1'b0, reciprocal[15:8]});
      limit <= dot_shifted[27:23] != {5{dot_shifted[23]}};
      limit_negative <= dot_shifted[27];
    end
  end

  // Sum of the halves, (high << 8) + low + 2^16, split at bit 17: the low
  // bits leave only their carry, 0 to 2, for the next stage.
  logic [18:0] low_sum;
  logic [22:0] high_sum;
  logic [22:0] upper;
  logic [1:0] carry;
  logic [15:0] previous;
  logic [15:0] previous_selected;

  assign low_sum = 19'(partial_low[16:0]) + 19'({partial_high[8:0], 8'd0}) + 19'(65536);
  assign high_sum = 23'(partial_low >>> 17) + 23'(partial_high >>> 9);

  always_comb begin
    case (field)
      2'd0: previous_selected = word[15:0];
      2'd1: previous_selected = word[31:16];
      2'd2: previous_selected = word[47:32];
      default: previous_selected = word[63:48];
    endcase
  end

  always_ff @(posedge clk) begin
    if (combine) begin
      upper <= high_sum;
      carry <= low_sum[18:17];
      previous <= first_sweep ? 16'd0 : previous_selected;
    end
  end

  // Rounded step. A saturated g >>> 10 of +(2^23 - 1) or -2^23 gives
  // exactly +64 d or -64 d for every reciprocal d.
  logic signed [22:0] step;
  logic [22:0] limit_step;

  assign limit_step = limit_negative ? 23'd0 - {1'b0, reciprocal, 6'd0} : {1'b0, reciprocal, 6'd0};

  always_ff @(posedge clk) begin
    if (round) begin
      step <= limit ? limit_step : upper + 23'(carry);
    end
  end

  // Clamp. The bounds are found from the carry out of the low 16 bits and the
  // step's upper bits, beside the add.
  logic [16:0] low_updated;
  logic below;
  logic above;
  logic [15:0] coefficient_next;
  logic [16:0] delta_next;

  assign low_updated = {1'b0, previous} + {1'b0, step[15:0]};
  assign below = step[22] && !(step[22:16] == 7'h7f && low_updated[16]);
  assign above = !step[22] && (step[22:16] != 7'd0 || low_updated[16]);

  always_comb begin
    if (below) begin
      coefficient_next = 16'd0;
      delta_next = 17'd0 - {1'b0, previous};
    end else if (above) begin
      coefficient_next = 16'hffff;
      delta_next = {1'b0, ~previous};
    end else begin
      coefficient_next = low_updated[15:0];
      delta_next = step[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clamp) begin
      coefficient <= coefficient_next;
      delta <= delta_next;
    end
  end

  // Coefficient word, one gated field each
  for (genvar f = 0; f < 4; f++) begin : gen_field
    logic field_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(word_load | (store && field == f)),
      .scan_en(scan_en),
      .gated_clk(field_clk)
    );

    logic [15:0] value;

    always_ff @(posedge field_clk) begin
      if (word_load) begin
        value <= word_data[16*f +: 16];
      end else begin
        value <= coefficient;
      end
    end

    assign word[16*f +: 16] = value;
  end

endmodule
