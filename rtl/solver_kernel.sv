// Taps of the window's kernel set, copied once per window from the kernel
// library. Each 16-bit tap has its own clock gate, so the read data goes
// straight into the flops.
module solver_kernel (
  input  logic clk,
  input  logic scan_en,
  input  logic write,
  input  logic [4:0] write_index,
  input  logic [15:0] write_data,
  output logic [1:0][15:0][15:0] taps
);

  for (genvar w = 0; w < 32; w++) begin : gen_tap
    logic tap_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && write_index == w),
      .scan_en(scan_en),
      .gated_clk(tap_clk)
    );

    logic [15:0] value;

    always_ff @(posedge tap_clk) begin
      value <= write_data;
    end

    assign taps[w / 16][w % 16] = value;
  end

endmodule
