// Four sample-interleaved banks of all window slots. The trigger writes one
// bank at a time and always wins. The solver reads the same word of all four
// banks and is granted only in a cycle without a trigger write. A read of the
// banks takes two cycles, and no access may start in its second, so a grant
// never follows another in the next cycle, and a trigger write in the cycle
// after a grant waits one cycle in a holding register.
module waveform_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [unfolder_pkg::SLOT_BITS-1:0] write_slot,
  input  logic [5:0]  write_index,
  input  logic [15:0] write_data,
  input  logic        read_request,
  input  logic [unfolder_pkg::SLOT_BITS-1:0] read_slot,
  input  logic [3:0]  read_quad,
  output logic        read_grant,
  output logic [63:0] read_data,
  output logic        read_valid,
  input  unfolder_pkg::bist_command_t bist_command,
  output logic [3:0]  bist_fail
);

  import unfolder_pkg::*;

  logic [WAVE_ADDRESS_BITS-1:0] address;
  logic [3:0] enable;
  logic [3:0] read_pending;

  // Held write
  // The trigger writes at most every second cycle, so the holding register is
  // empty again before its next write.
  logic        hold_write;
  logic        held;
  logic [SLOT_BITS-1:0] held_slot;
  logic [5:0]  held_index;
  logic [15:0] held_data;
  logic        bank_write;
  logic [SLOT_BITS-1:0] bank_slot;
  logic [5:0]  bank_index;
  logic [15:0] bank_data;

  assign hold_write = write & read_pending[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= hold_write;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_write) begin
      held_slot <= write_slot;
      held_index <= write_index;
      held_data <= write_data;
    end
  end

  assign bank_write = held | (write & ~read_pending[0]);
  assign bank_slot = held ? held_slot : write_slot;
  assign bank_index = held ? held_index : write_index;
  assign bank_data = held ? held_data : write_data;

  assign read_grant = read_request & ~write & ~held & ~read_pending[0];
  assign address = bank_write ? {bank_slot, bank_index[5:2]} : {read_slot, read_quad};

  for (genvar bank = 0; bank < 4; bank++) begin : gen_enable
    assign enable[bank] = read_grant | (bank_write & (bank_index[1:0] == 2'(bank)));
  end

  // Banks
  // The build picks the macro by module name only. A generate branch would put
  // a scope in front of the instance names that the constraints and the
  // released netlist use.
`ifdef UNFOLDER_W64
  sram_1024x16
`else
  sram_512x16
`endif
  #(
    .BIST_MACRO(BIST_WAVE_BANK0 + 0)
  ) u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(enable[0]),
    .write(bank_write),
    .address(address),
    .write_data(bank_data),
    .read_data(read_data[15:0]),
    .bist_command(bist_command),
    .bist_fail(bist_fail[0])
  );

`ifdef UNFOLDER_W64
  sram_1024x16
`else
  sram_512x16
`endif
  #(
    .BIST_MACRO(BIST_WAVE_BANK0 + 1)
  ) u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(enable[1]),
    .write(bank_write),
    .address(address),
    .write_data(bank_data),
    .read_data(read_data[31:16]),
    .bist_command(bist_command),
    .bist_fail(bist_fail[1])
  );

`ifdef UNFOLDER_W64
  sram_1024x16
`else
  sram_512x16
`endif
  #(
    .BIST_MACRO(BIST_WAVE_BANK0 + 2)
  ) u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(enable[2]),
    .write(bank_write),
    .address(address),
    .write_data(bank_data),
    .read_data(read_data[47:32]),
    .bist_command(bist_command),
    .bist_fail(bist_fail[2])
  );

`ifdef UNFOLDER_W64
  sram_1024x16
`else
  sram_512x16
`endif
  #(
    .BIST_MACRO(BIST_WAVE_BANK0 + 3)
  ) u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(enable[3]),
    .write(bank_write),
    .address(address),
    .write_data(bank_data),
    .read_data(read_data[63:48]),
    .bist_command(bist_command),
    .bist_fail(bist_fail[3])
  );

  // Read data four cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 4'd0;
    end else begin
      read_pending <= {read_pending[2:0], read_grant};
    end
  end

  assign read_valid = read_pending[3];

  // The trigger never writes in two consecutive cycles
  assert property (@(posedge clk) disable iff (!rst_n) !(write && held));

endmodule
