module sram_512x32 #(
  parameter int BIST_MACRO = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [8:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  unfolder_pkg::bist_command_t bist_command,
  output logic bist_fail
);

  logic macro_enable;
  logic macro_write;
  logic macro_read;
  logic [8:0] macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data;
  logic bist_block;
  logic bist_enable;
  logic bist_memory_enable;
  logic bist_write;
  logic bist_read;
  logic [8:0] bist_address;
  logic [31:0] bist_write_data;

  sram_port #(
    .ADDRESS_BITS(9),
    .DATA_BITS(32)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data),
    .bist_block(bist_block),
    .bist_access(bist_memory_enable),
    .bist_read(bist_read),
    .macro_enable(macro_enable),
    .macro_write(macro_write),
    .macro_read(macro_read),
    .macro_address(macro_address),
    .macro_write_data(macro_write_data),
    .macro_read_data(macro_read_data)
  );

  bist_collar #(
    .MACRO(BIST_MACRO),
    .ADDRESS_BITS(9),
    .DATA_BITS(32),
    .READ_CYCLES(1)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .command(bist_command),
    .macro_enable(macro_enable),
    .read_data(read_data),
    .block(bist_block),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .fail(bist_fail)
  );

  // Both clock pins on one net, full bit masks, A_DLY high as the datasheet asks
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_write),
    .A_REN(macro_read),
    .A_ADDR(macro_address),
    .A_DIN(macro_write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_memory_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_write_data),
    .A_BIST_BM({32{1'b1}})
  );

endmodule
