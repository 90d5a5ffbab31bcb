// Two-cycle bank reads of the waveform store, proven for any inputs and any macro data
module waveform_store_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        write,
  input logic [4:0]  write_slot,
  input logic [5:0]  write_index,
  input logic [15:0] write_data,
  input logic        read_request,
  input logic [4:0]  read_slot,
  input logic [3:0]  read_quad
);

  logic        read_grant;
  logic [63:0] read_data;
  logic        read_valid;

  waveform_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .write(write),
    .write_slot(write_slot),
    .write_index(write_index),
    .write_data(write_data),
    .read_request(read_request),
    .read_slot(read_slot),
    .read_quad(read_quad),
    .read_grant(read_grant),
    .read_data(read_data),
    .read_valid(read_valid)
  );

  // Macro pins and the read-data register beside each macro
  logic [3:0]  macro_read;
  logic [15:0] macro_data[4];
  logic [15:0] register_data[4];

  assign macro_read = {
    dut.u_bank3.u_sram.A_MEN & dut.u_bank3.u_sram.A_REN,
    dut.u_bank2.u_sram.A_MEN & dut.u_bank2.u_sram.A_REN,
    dut.u_bank1.u_sram.A_MEN & dut.u_bank1.u_sram.A_REN,
    dut.u_bank0.u_sram.A_MEN & dut.u_bank0.u_sram.A_REN
  };
  assign macro_data[0] = dut.u_bank0.u_sram.A_DOUT;
  assign macro_data[1] = dut.u_bank1.u_sram.A_DOUT;
  assign macro_data[2] = dut.u_bank2.u_sram.A_DOUT;
  assign macro_data[3] = dut.u_bank3.u_sram.A_DOUT;
  assign register_data[0] = dut.u_bank0.u_port.read_data;
  assign register_data[1] = dut.u_bank1.u_port.read_data;
  assign register_data[2] = dut.u_bank2.u_port.read_data;
  assign register_data[3] = dut.u_bank3.u_port.read_data;

  logic [3:0] macro_write;

  assign macro_write = {
    dut.u_bank3.u_sram.A_MEN & dut.u_bank3.u_sram.A_WEN,
    dut.u_bank2.u_sram.A_MEN & dut.u_bank2.u_sram.A_WEN,
    dut.u_bank1.u_sram.A_MEN & dut.u_bank1.u_sram.A_WEN,
    dut.u_bank0.u_sram.A_MEN & dut.u_bank0.u_sram.A_WEN
  };

  // History of the last three cycles
  logic [1:0]  history = 2'd0;
  logic [3:0]  read_1;
  logic [3:0]  read_2;
  logic [3:0]  read_3;
  logic [3:0]  read_write_1;
  logic [3:0]  read_write_2;
  logic        reset_1;
  logic        reset_2;
  logic [15:0] macro_data_1[4];
  logic [15:0] macro_data_2[4];
  logic [15:0] register_data_1[4];

  always_ff @(posedge clk) begin
    if (history != 2'd3) history <= history + 2'd1;
    read_1 <= macro_read;
    read_2 <= read_1;
    read_3 <= read_2;
    read_write_1 <= read_1 & macro_write;
    read_write_2 <= read_write_1;
    reset_1 <= !rst_n;
    reset_2 <= reset_1;
    macro_data_1 <= macro_data;
    macro_data_2 <= macro_data_1;
    register_data_1 <= register_data;
  end

  // The registers start from any state, so the first cycle is in reset
  always_comb begin
    if (history == 2'd0) assume (!rst_n);
  end

  // A read in cycle t-3 is taken by the macro at the edge ending that cycle,
  // and its word reaches the register at the edge ending cycle t-1. A reset in
  // between may cancel that load.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    always_ff @(posedge clk) begin
      if (history != 2'd0) begin
        assert (!(read_1[bank] && macro_read[bank]));
      end
      if (history == 2'd3 && read_3[bank]) begin
        assert (macro_data_1[bank] == macro_data_2[bank]);
      end
      if (history == 2'd3 && read_3[bank] && !reset_1 && !reset_2) begin
        assert (register_data[bank] == macro_data_1[bank]);
      end
      if (history == 2'd3 && !read_3[bank]) begin
        assert (register_data[bank] == register_data_1[bank]);
      end

      // reachable loads, also with a write between the read and the load
      cover (history == 2'd3 && read_3[bank] && register_data[bank] != register_data_1[bank]);
      cover (history == 2'd3 && read_write_2[bank] && register_data[bank] != register_data_1[bank]);
    end
  end

endmodule
