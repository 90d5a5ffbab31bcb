// Single-port SRAMs with the kit macros' names and pins whose A_DOUT is valid
// only in the cycle before the edge at which the wrapper takes it
`timescale 1ns / 1ps
module sram_volatile_model #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 16,
  parameter int READ_CYCLES = 1
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [DATA_BITS-1:0]    A_DIN,
  input  logic                    A_DLY,
  output logic [DATA_BITS-1:0]    A_DOUT,
  input  logic [DATA_BITS-1:0]    A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [DATA_BITS-1:0]    A_BIST_DIN,
  input  logic [DATA_BITS-1:0]    A_BIST_BM
);

  localparam int WORDS = 2 ** ADDRESS_BITS;

  logic [DATA_BITS-1:0] memory[WORDS];
  logic [DATA_BITS-1:0] sense;
  int   valid_in = 0;

  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_BITS-1:0]    data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [DATA_BITS-1:0]    mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // A read's word appears READ_CYCLES - 1 cycles after its edge and lasts one
  // cycle. Outside that cycle A_DOUT carries a new random word at every edge,
  // so a register that loads at another edge takes a wrong word.
  always @(posedge A_CLK) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
    end
    if (enable && read && !write) begin
      sense <= memory[address];
      valid_in <= READ_CYCLES;
    end else begin
      valid_in <= valid_in > 0 ? valid_in - 1 : 0;
    end
  end

  always @(posedge A_CLK) begin
    #0.1;
    A_DOUT = valid_in == 1 ? sense : DATA_BITS'({$urandom, $urandom});
  end

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_volatile_model #(.ADDRESS_BITS(6), .DATA_BITS(64), .READ_CYCLES(1)) u_model (.*);

endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  sram_volatile_model #(.ADDRESS_BITS(9), .DATA_BITS(16), .READ_CYCLES(2)) u_model (.*);

endmodule
