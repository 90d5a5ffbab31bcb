// Coefficient step of one update, in three stages after the dot product.
// The scaled product is multiplied by the column's reciprocal in two halves,
// rounded to a step, and the new coefficient is clamped to 0..65535. The four
// coefficients of the current coefficient word are held here between their
// read from and write back to the coefficient memory.
module solver_projection (
  input  logic clk,
  input  logic scan_en,
  input  logic reciprocal_load,
  input  logic [15:0] reciprocal_data,
  input  logic [27:0] dot_shifted,
  input  logic scale,
  input  logic round,
  input  logic clamp,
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

  // Scale and first multiply stage
  logic signed [23:0] scaled;
  logic signed [31:0] partial_low;
  logic signed [31:0] partial_high;

  always_comb begin
    if (dot_shifted[27:23] == {5{dot_shifted[23]}}) begin
      scaled = dot_shifted[23:0];
    end else if (dot_shifted[27]) begin
      scaled = 24'sh800000;
    end else begin
      scaled = 24'sh7fffff;
    end
  end

  always_ff @(posedge clk) begin
    if (scale) begin
      partial_low <= scaled * signed'({1'b0, reciprocal[7:0]});
      partial_high <= scaled * signed'({1'b0, reciprocal[15:8]});
    end
  end

  // Second multiply stage and rounding
  logic signed [39:0] product;
  logic signed [22:0] step;
  logic [15:0] previous;
  logic [15:0] previous_selected;

  assign product = (40'(partial_high) <<< 8) + 40'(partial_low) + 40'sd65536;

  always_comb begin
    case (field)
      2'd0: previous_selected = word[15:0];
      2'd1: previous_selected = word[31:16];
      2'd2: previous_selected = word[47:32];
      default: previous_selected = word[63:48];
    endcase
  end

  always_ff @(posedge clk) begin
    if (round) begin
      step <= 23'(product >>> 17);
      previous <= first_sweep ? 16'd0 : previous_selected;
    end
  end

  // Clamp
  logic signed [23:0] updated;
  logic [15:0] coefficient_next;
  logic [16:0] delta_next;

  assign updated = signed'({8'd0, previous}) + 24'(step);

  always_comb begin
    if (updated < 24'sd0) begin
      coefficient_next = 16'd0;
      delta_next = 17'd0 - {1'b0, previous};
    end else if (updated > 24'sd65535) begin
      coefficient_next = 16'hffff;
      delta_next = {1'b0, ~previous};
    end else begin
      coefficient_next = updated[15:0];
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
      .enable(word_load | (clamp && field == f)),
      .scan_en(scan_en),
      .gated_clk(field_clk)
    );

    logic [15:0] value;

    always_ff @(posedge field_clk) begin
      if (word_load) begin
        value <= word_data[16*f +: 16];
      end else begin
        value <= coefficient_next;
      end
    end

    assign word[16*f +: 16] = value;
  end

endmodule
