// Keeps the pedestal-free high-gain sample, or where the raw high gain reaches
// the saturation level, the pedestal-free low gain times the gain ratio. The
// multiply is split over the two cycles of a sample: two partial products by
// the halves of the ratio are registered, and their sum, the scaling, the
// saturation and the selection follow in the next cycle.
module stitcher (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic [11:0]        sample_hg,
  input  logic               sample_sync,
  input  logic               seeding,
  input  logic signed [12:0] free_hg,
  input  logic signed [12:0] free_lg,
  input  logic [11:0]        saturation_level,
  input  logic [11:0]        gain_ratio,
  output logic               stitched_valid,
  output logic signed [15:0] stitched,
  output logic               stitched_saturated,
  output logic               stitched_sync,
  output logic               stitched_seeding
);

  logic signed [18:0] partial_high;
  logic signed [18:0] partial_low;
  logic signed [24:0] product;
  logic signed [16:0] scaled;
  logic signed [12:0] held_hg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stitched_valid <= 1'b0;
    end else begin
      stitched_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      partial_high <= free_lg * $signed({1'b0, gain_ratio[11:6]});
      partial_low <= free_lg * $signed({1'b0, gain_ratio[5:0]});
      held_hg <= free_hg;
      stitched_saturated <= sample_hg >= saturation_level;
      stitched_sync <= sample_sync;
      stitched_seeding <= seeding;
    end
  end

  // Low gain times ratio, 8 fraction bits dropped
  assign product = (25'(partial_high) <<< 6) + 25'(partial_low);
  assign scaled = 17'(product >>> 8);

  // Selection with saturation to 16 bits
  always_comb begin
    if (!stitched_saturated) begin
      stitched = 16'(held_hg);
    end else if (scaled[16] != scaled[15]) begin
      stitched = scaled[16] ? -16'sd32768 : 16'sd32767;
    end else begin
      stitched = scaled[15:0];
    end
  end

endmodule
