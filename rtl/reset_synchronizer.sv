module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives every asynchronous reset straight from the pad in test
  // mode. The bypass is a kept cell, so that synthesis cannot merge the raw
  // reset into the gates after it and let it reach registers in functional mode.
  clock_mux u_bypass (
    .clock0(stage2),
    .clock1(rst_in_n),
    .select(test_mode),
    .clock_out(rst_out_n)
  );

endmodule
