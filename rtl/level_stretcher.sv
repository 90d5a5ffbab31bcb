// Registered copy of a level that holds every change for at least CYCLES
// clock cycles, so that a receiver on another clock samples each high and
// low phase. The output takes the input's state when the count ends, so a
// state that comes and goes within it is not shown. CYCLES is 2 or more.
module level_stretcher #(
  parameter int CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic level_in,
  output logic level_out
);

  logic [$clog2(CYCLES)-1:0] hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_out <= 1'b0;
      hold_count <= '0;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end else if (level_in != level_out) begin
      level_out <= level_in;
      hold_count <= $clog2(CYCLES)'(CYCLES - 1);
    end
  end

endmodule
