// Tracks the pedestal of each gain in a 12.12 accumulator and subtracts its
// integer part from every sample. The first 64 samples after reset seed the
// mean, and afterwards it follows only between pulses, or when the signal has
// stayed over the threshold for BASELINE_STUCK samples. A sample arrives at
// most every second cycle: its pedestal-free values and its shifted step leave
// in the cycle it arrives, its threshold result comes back in the next, and the
// step is added at the end of that cycle, in time for the following sample.
module baseline (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic [11:0]        sample_hg,
  input  logic [11:0]        sample_lg,
  input  logic               compare_valid,
  input  logic               compare_over,
  input  logic [3:0]         baseline_shift,
  input  logic [7:0]         baseline_holdoff,
  input  logic [15:0]        baseline_stuck,
  output logic signed [12:0] free_hg,
  output logic signed [12:0] free_lg,
  output logic               seeding,
  output logic               settled,
  output logic [11:0]        mean_hg,
  output logic [11:0]        mean_lg
);

  logic [23:0]        accumulator_hg;
  logic [23:0]        accumulator_lg;
  logic signed [24:0] step_hg;
  logic signed [24:0] step_lg;
  logic signed [24:0] error_hg;
  logic signed [24:0] error_lg;
  logic [3:0]         shift;
  logic [5:0]         seed_count;
  logic [7:0]         quiet;
  logic [15:0]        above;
  logic [7:0]         quiet_next;
  logic [15:0]        above_next;
  logic               follow;

  // Pedestal subtraction
  assign mean_hg = accumulator_hg[23:12];
  assign mean_lg = accumulator_lg[23:12];
  assign free_hg = $signed({1'b0, sample_hg}) - $signed({1'b0, mean_hg});
  assign free_lg = $signed({1'b0, sample_lg}) - $signed({1'b0, mean_lg});
  assign seeding = ~settled;

  // Step towards the sample. The first sample of the seed takes a shift of 0,
  // which loads the sample itself.
  always_comb begin
    if (seeding && seed_count == 6'd0) begin
      shift = 4'd0;
    end else if (baseline_shift > 4'd12) begin
      shift = 4'd12;
    end else begin
      shift = baseline_shift;
    end
  end

  assign error_hg = $signed({1'b0, sample_hg, 12'd0}) - $signed({1'b0, accumulator_hg});
  assign error_lg = $signed({1'b0, sample_lg, 12'd0}) - $signed({1'b0, accumulator_lg});

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      step_hg <= error_hg >>> shift;
      step_lg <= error_lg >>> shift;
    end
  end

  // Quiet and above counters
  always_comb begin
    if (compare_over) begin
      quiet_next = 8'd0;
      above_next = above + {15'd0, above != 16'hffff};
    end else begin
      quiet_next = quiet + {7'd0, quiet != 8'hff};
      above_next = 16'd0;
    end
  end

  assign follow = seeding | (quiet_next >= baseline_holdoff) | (above_next >= baseline_stuck);

  // Accumulator update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_hg <= 24'd0;
      accumulator_lg <= 24'd0;
      quiet <= 8'd0;
      above <= 16'd0;
      seed_count <= 6'd0;
      settled <= 1'b0;
    end else if (compare_valid) begin
      quiet <= quiet_next;
      above <= above_next;
      if (follow) begin
        accumulator_hg <= 24'($signed({1'b0, accumulator_hg}) + step_hg);
        accumulator_lg <= 24'($signed({1'b0, accumulator_lg}) + step_lg);
      end
      if (seeding) begin
        seed_count <= seed_count + 6'd1;
        if (seed_count == 6'd63) begin
          settled <= 1'b1;
        end
      end
    end
  end

endmodule
