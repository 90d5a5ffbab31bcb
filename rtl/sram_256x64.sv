module sram_256x64 (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_enable;
  logic macro_write;
  logic macro_read;
  logic [7:0] macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  sram_port #(
    .ADDRESS_BITS(8),
    .DATA_BITS(64)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data),
    .macro_enable(macro_enable),
    .macro_write(macro_write),
    .macro_read(macro_read),
    .macro_address(macro_address),
    .macro_write_data(macro_write_data),
    .macro_read_data(macro_read_data)
  );

  // BIST port unused, full bit mask, A_DLY high as the datasheet asks
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_write),
    .A_REN(macro_read),
    .A_ADDR(macro_address),
    .A_DIN(macro_write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
