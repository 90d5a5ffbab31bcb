// Memory test collar of one SRAM wrapper. It registers the sequencer's command
// next to the macro and drives the BIST port from those registers. A test read
// lands in the wrapper's own read register, and the word is compared with the
// expected pattern in the cycle after, which sets a sticky fail flag.
module bist_collar #(
  parameter int MACRO = 0,
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 16,
  parameter int READ_CYCLES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  unfolder_pkg::bist_command_t command,
  input  logic macro_enable,
  input  logic [DATA_BITS-1:0] read_data,
  output logic block,
  output logic bist_enable,
  output logic bist_memory_enable,
  output logic bist_write,
  output logic bist_read,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic [DATA_BITS-1:0] bist_write_data,
  output logic fail
);

  logic collar_clk;
  logic selected;
  logic clear;
  logic data_even;
  logic data_odd;

  // Clock also runs during reset, for the simulator's edge-driven reset
  clock_gate u_gate (
    .clk(clk),
    .enable(command.clock_on | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(collar_clk)
  );

  assign selected = command.select == 3'(MACRO);

  // Registers at the BIST pins
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 1'b0;
      bist_enable <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      clear <= 1'b0;
    end else begin
      block <= selected & command.claim;
      bist_enable <= selected & command.enable;
      bist_memory_enable <= selected & command.access;
      bist_write <= selected & command.access & command.write;
      bist_read <= selected & command.access & ~command.write;
      clear <= command.clear;
    end
  end

  always_ff @(posedge collar_clk) begin
    if (selected & command.access) begin
      bist_address <= command.address[ADDRESS_BITS-1:0];
      data_even <= command.data_even;
      data_odd <= command.data_odd;
    end
  end

  for (genvar bit_index = 0; bit_index < DATA_BITS; bit_index++) begin : gen_data
    assign bist_write_data[bit_index] = bit_index % 2 == 0 ? data_even : data_odd;
  end

  // Expected data follows the read until the read register takes the word
  logic [READ_CYCLES-1:0] read_stage;
  logic [READ_CYCLES-1:0] expected_even_stage;
  logic [READ_CYCLES-1:0] expected_odd_stage;
  logic compare;
  logic expected_even;
  logic expected_odd;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      compare <= 1'b0;
    end else begin
      read_stage <= READ_CYCLES'({read_stage, bist_read});
      compare <= read_stage[READ_CYCLES-1];
    end
  end

  always_ff @(posedge collar_clk) begin
    expected_even_stage <= READ_CYCLES'({expected_even_stage, data_even});
    expected_odd_stage <= READ_CYCLES'({expected_odd_stage, data_odd});
    expected_even <= expected_even_stage[READ_CYCLES-1];
    expected_odd <= expected_odd_stage[READ_CYCLES-1];
  end

  // Compare, one cycle after the read register
  logic [DATA_BITS-1:0] expected_word;
  logic mismatch;

  for (genvar bit_index = 0; bit_index < DATA_BITS; bit_index++) begin : gen_expected
    assign expected_word[bit_index] = bit_index % 2 == 0 ? expected_even : expected_odd;
  end

  assign mismatch = |(read_data ^ expected_word);

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (compare & mismatch) begin
      fail <= 1'b1;
    end
  end

  // Entry and exit: no operation in the cycle before and after A_BIST_EN
  // changes, one idle cycle inside each edge of the test, and the functional
  // enable held low for one cycle after the port is handed back
  assert property (@(posedge clk) disable iff (!rst_n) !(bist_enable && macro_enable));
  assert property (@(posedge clk) disable iff (!rst_n) bist_enable || !bist_memory_enable);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(bist_enable && !$past(bist_enable)) || (!$past(macro_enable) && !bist_memory_enable));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !($past(bist_enable) && !$past(bist_enable, 2)) || !bist_memory_enable);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(!bist_enable && $past(bist_enable)) || (!$past(bist_memory_enable) && !macro_enable));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(!$past(bist_enable) && $past(bist_enable, 2)) || !macro_enable);

endmodule
