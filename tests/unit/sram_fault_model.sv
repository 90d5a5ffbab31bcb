// Single-port SRAM with the kit macro's pins and one planted fault
module sram_fault_model #(
  parameter int MACRO = 0,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 16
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

  import memory_bist_tb_pkg::*;

  localparam int WORDS = 2 ** ADDRESS_BITS;

  logic [DATA_BITS-1:0] memory[WORDS];
  logic [DATA_BITS-1:0] sense;

  // Port select as in the kit's model
  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_BITS-1:0]    data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [DATA_BITS-1:0]    mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Cell faults that hold whatever is written
  function automatic void hold_faults(input fault_t fault);
    if (fault.kind == StuckAt) begin
      memory[fault.word][fault.bit_index] = fault.value;
    end
    if (fault.kind == CouplingState && memory[fault.other_word][fault.other_bit] === fault.state) begin
      memory[fault.word][fault.bit_index] = fault.value;
    end
  endfunction

  // One word written through the array, with the faults of its cells
  function automatic void write_cells(input int word, input logic [DATA_BITS-1:0] value,
                                      input logic [DATA_BITS-1:0] bits);
    fault_t fault = planted[MACRO];
    logic [DATA_BITS-1:0] previous = memory[word];
    logic [DATA_BITS-1:0] updated = (previous & ~bits) | (value & bits);

    if (fault.kind == Transition && word == fault.word && previous[fault.bit_index] === !fault.rising) begin
      updated[fault.bit_index] = previous[fault.bit_index];
    end
    memory[word] = updated;

    if ((fault.kind == CouplingInversion || fault.kind == CouplingIdempotent) && word == fault.other_word
        && previous[fault.other_bit] === !fault.rising && updated[fault.other_bit] === fault.rising) begin
      if (fault.kind == CouplingInversion) begin
        memory[fault.word][fault.bit_index] = ~memory[fault.word][fault.bit_index];
      end else begin
        memory[fault.word][fault.bit_index] = fault.value;
      end
    end
    hold_faults(fault);
  endfunction

  // Address decoder
  function automatic void write_word(input logic [ADDRESS_BITS-1:0] where, input logic [DATA_BITS-1:0] value,
                                     input logic [DATA_BITS-1:0] bits);
    fault_t fault = planted[MACRO];

    if ($isunknown(where)) begin
      report($sformatf("macro %0d write to an unknown address", MACRO));
    end else if (fault.kind == AddressNone && where == fault.word) begin
      return;
    end else if (fault.kind == AddressShared && where == fault.word) begin
      write_cells(fault.other_word, value, bits);
    end else if (fault.kind == AddressDouble && where == fault.word) begin
      write_cells(where, value, bits);
      write_cells(fault.other_word, value, bits);
    end else begin
      write_cells(where, value, bits);
    end
  endfunction

  function automatic logic [DATA_BITS-1:0] read_word(input logic [ADDRESS_BITS-1:0] where);
    fault_t fault = planted[MACRO];

    hold_faults(fault);
    if ($isunknown(where)) begin
      return 'x;
    end else if (fault.kind == AddressNone && where == fault.word) begin
      return {DATA_BITS{fault.value}};
    end else if (fault.kind == AddressShared && where == fault.word) begin
      return memory[fault.other_word];
    end else if (fault.kind == AddressDouble && where == fault.word) begin
      return fault.value ? memory[where] | memory[fault.other_word] : memory[where] & memory[fault.other_word];
    end
    return memory[where];
  endfunction

  // A write with REN high also drives the written word out, as in the kit's model
  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1) begin
      write_word(address, data, mask);
      if (read === 1'b1) begin
        sense <= read_word(address);
      end
    end else if (enable === 1'b1 && read === 1'b1) begin
      sense <= read_word(address);
    end else if (enable !== 1'b0) begin
      report($sformatf("macro %0d enable %b, write %b, read %b at an edge", MACRO, enable, write, read));
    end
  end

  always_comb begin
    A_DOUT = sense;
    if (planted[MACRO].kind == OutputStuckAt) begin
      A_DOUT[planted[MACRO].bit_index] = planted[MACRO].value;
    end
  end

endmodule
