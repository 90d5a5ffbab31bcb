module output_register (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= 1'b0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
