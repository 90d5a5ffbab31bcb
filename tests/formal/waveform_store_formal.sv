// Bank accesses and two-cycle reads of the waveform store and its memory test, proven for any trigger that writes at most every second cycle and any macro data
module waveform_store_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        write,
  input logic [unfolder_pkg::SLOT_BITS-1:0] write_slot,
  input logic [5:0]  write_index,
  input logic [15:0] write_data,
  input logic        read_request,
  input logic [unfolder_pkg::SLOT_BITS-1:0] read_slot,
  input logic [3:0]  read_quad,
  input logic        bist_start,
  input logic [3:0]  bist_start_inject,
  input logic        chip_idle
);

  logic        read_grant;
  logic [63:0] read_data;
  logic        read_valid;
  logic [3:0]  bist_fail;
  logic        bist_running;
  logic [15:0] bist_status;
  logic [3:0]  bist_inject;
  unfolder_pkg::bist_command_t bist_command;

  // The sequencer may start a test at any time, beside any trigger and
  // solver traffic
  memory_bist u_memory_bist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(bist_start),
    .start_inject(bist_start_inject),
    .chip_idle(chip_idle),
    .fail({4'd0, bist_fail}),
    .running(bist_running),
    .status(bist_status),
    .inject(bist_inject),
    .command(bist_command)
  );

  waveform_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write(write),
    .write_slot(write_slot),
    .write_index(write_index),
    .write_data(write_data),
    .read_request(read_request),
    .read_slot(read_slot),
    .read_quad(read_quad),
    .read_grant(read_grant),
    .read_data(read_data),
    .read_valid(read_valid),
    .bist_command(bist_command),
    .bist_fail(bist_fail)
  );

  // Macro pins, through the port that A_BIST_EN selects, and the read-data
  // register beside each macro
  logic [3:0]  bist_port;
  logic [3:0]  macro_access;
  logic [3:0]  macro_read;
  logic [3:0]  macro_write;
  logic [15:0] macro_data[4];
  logic [15:0] register_data[4];

  assign bist_port = {
    dut.u_bank3.u_sram.A_BIST_EN,
    dut.u_bank2.u_sram.A_BIST_EN,
    dut.u_bank1.u_sram.A_BIST_EN,
    dut.u_bank0.u_sram.A_BIST_EN
  };
  assign macro_access = bist_port & {
    dut.u_bank3.u_sram.A_BIST_MEN,
    dut.u_bank2.u_sram.A_BIST_MEN,
    dut.u_bank1.u_sram.A_BIST_MEN,
    dut.u_bank0.u_sram.A_BIST_MEN
  } | ~bist_port & {
    dut.u_bank3.u_sram.A_MEN,
    dut.u_bank2.u_sram.A_MEN,
    dut.u_bank1.u_sram.A_MEN,
    dut.u_bank0.u_sram.A_MEN
  };
  assign macro_read = macro_access & (bist_port & {
    dut.u_bank3.u_sram.A_BIST_REN,
    dut.u_bank2.u_sram.A_BIST_REN,
    dut.u_bank1.u_sram.A_BIST_REN,
    dut.u_bank0.u_sram.A_BIST_REN
  } | ~bist_port & {
    dut.u_bank3.u_sram.A_REN,
    dut.u_bank2.u_sram.A_REN,
    dut.u_bank1.u_sram.A_REN,
    dut.u_bank0.u_sram.A_REN
  });
  assign macro_write = macro_access & (bist_port & {
    dut.u_bank3.u_sram.A_BIST_WEN,
    dut.u_bank2.u_sram.A_BIST_WEN,
    dut.u_bank1.u_sram.A_BIST_WEN,
    dut.u_bank0.u_sram.A_BIST_WEN
  } | ~bist_port & {
    dut.u_bank3.u_sram.A_WEN,
    dut.u_bank2.u_sram.A_WEN,
    dut.u_bank1.u_sram.A_WEN,
    dut.u_bank0.u_sram.A_WEN
  });
  assign macro_data[0] = dut.u_bank0.u_sram.A_DOUT;
  assign macro_data[1] = dut.u_bank1.u_sram.A_DOUT;
  assign macro_data[2] = dut.u_bank2.u_sram.A_DOUT;
  assign macro_data[3] = dut.u_bank3.u_sram.A_DOUT;
  assign register_data[0] = dut.u_bank0.u_port.read_data;
  assign register_data[1] = dut.u_bank1.u_port.read_data;
  assign register_data[2] = dut.u_bank2.u_port.read_data;
  assign register_data[3] = dut.u_bank3.u_port.read_data;

  // History of the last three cycles
  logic [1:0]  history = 2'd0;
  logic        write_1;
  logic [3:0]  read_1;
  logic [3:0]  read_2;
  logic [3:0]  read_3;
  logic [3:0]  macro_write_1;
  logic        reset_1;
  logic        reset_2;
  logic [15:0] macro_data_1[4];
  logic [15:0] macro_data_2[4];
  logic [15:0] register_data_1[4];

  always_ff @(posedge clk) begin
    if (history != 2'd3) history <= history + 2'd1;
    write_1 <= write;
    read_1 <= macro_read;
    read_2 <= read_1;
    read_3 <= read_2;
    macro_write_1 <= macro_write;
    reset_1 <= !rst_n;
    reset_2 <= reset_1;
    macro_data_1 <= macro_data;
    macro_data_2 <= macro_data_1;
    register_data_1 <= register_data;
  end

  // The registers start from any state, so the first cycle is in reset. The
  // trigger never writes in two consecutive cycles.
  always_comb begin
    if (history == 2'd0) assume (!rst_n);
    if (history != 2'd0) assume (!(write && write_1));
  end

  // A read in cycle t-3 is taken by the macro at the edge ending that cycle,
  // and its word reaches the register at the edge ending cycle t-1. The macro
  // must see no access at the edge between. A reset in between may cancel
  // the load.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    always_ff @(posedge clk) begin
      if (history != 2'd0) begin
        access_after_read: assert (!(read_1[bank] && macro_access[bank]));
      end
      if (history == 2'd3 && read_3[bank]) begin
        dout_stable: assert (macro_data_1[bank] == macro_data_2[bank]);
      end
      if (history == 2'd3 && read_3[bank] && !reset_1 && !reset_2) begin
        load_at_second_edge: assert (register_data[bank] == macro_data_1[bank]);
      end
      if (history == 2'd3 && !read_3[bank]) begin
        load_only_after_read: assert (register_data[bank] == register_data_1[bank]);
      end

      // reachable loads, also with a held write or the next read at the load edge
      cover (history == 2'd3 && read_3[bank] && register_data[bank] != register_data_1[bank]);
      cover (history == 2'd3 && read_3[bank] && macro_write_1[bank] && register_data[bank] != register_data_1[bank]);
      cover (history == 2'd3 && read_3[bank] && read_1[bank] && register_data[bank] != register_data_1[bank]);
    end
  end

  // a write held for a cycle, and the memory test's first write to bank 0
  always_ff @(posedge clk) begin
    cover (history == 2'd3 && rst_n && dut.held);
    cover (history == 2'd3 && rst_n && macro_write[0] && bist_port[0]);
  end

endmodule
