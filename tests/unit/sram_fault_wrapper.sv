// SRAM wrapper of any size, wired as the chip's SRAM wrappers, with the fault model as its macro
module sram_fault_wrapper #(
  parameter int BIST_MACRO = 0,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 16,
  parameter int READ_CYCLES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [DATA_BITS-1:0] write_data,
  output logic [DATA_BITS-1:0] read_data,
  input  unfolder_pkg::bist_command_t bist_command,
  output logic bist_fail
);

  logic macro_enable;
  logic macro_write;
  logic macro_read;
  logic [ADDRESS_BITS-1:0] macro_address;
  logic [DATA_BITS-1:0] macro_write_data;
  logic [DATA_BITS-1:0] macro_read_data;
  logic bist_block;
  logic bist_enable;
  logic bist_memory_enable;
  logic bist_write;
  logic bist_read;
  logic [ADDRESS_BITS-1:0] bist_address;
  logic [DATA_BITS-1:0] bist_write_data;

  sram_port #(
    .ADDRESS_BITS(ADDRESS_BITS),
    .DATA_BITS(DATA_BITS),
    .READ_CYCLES(READ_CYCLES)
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
    .ADDRESS_BITS(ADDRESS_BITS),
    .DATA_BITS(DATA_BITS),
    .READ_CYCLES(READ_CYCLES)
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

  sram_fault_model #(
    .MACRO(BIST_MACRO),
    .ADDRESS_BITS(ADDRESS_BITS),
    .DATA_BITS(DATA_BITS)
  ) u_sram (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_write),
    .A_REN(macro_read),
    .A_ADDR(macro_address),
    .A_DIN(macro_write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM({DATA_BITS{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_memory_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_write_data),
    .A_BIST_BM({DATA_BITS{1'b1}})
  );

endmodule
