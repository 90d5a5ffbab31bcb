// Dot product accumulator: adds the lane products of one group to the running
// sum, which starts from zero with the first group of an update. Only the
// bits from 10 up leave, as the projection scales by 2^-10.
module solver_adder_tree (
  input  logic clk,
  input  logic accumulate,
  input  logic first,
  input  logic [unfolder_pkg::LANES-1:0][33:0] products,
  output logic [27:0] dot_shifted
);

  import unfolder_pkg::*;

  logic signed [37:0] total;
  logic [37:0] sum;

  always_comb begin
    total = first ? 38'sd0 : signed'(sum);
    for (int l = 0; l < LANES; l++) begin
      total = total + 38'(signed'(products[l]));
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum <= total;
    end
  end

  assign dot_shifted = sum[37:10];

endmodule
