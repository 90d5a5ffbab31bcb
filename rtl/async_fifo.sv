// Eight entries with Gray-coded pointers: each side compares its own pointer
// with the other side's pointer after a two-flop synchronizer, so full and
// empty are pessimistic but never wrong. An entry is read only after its write
// has been seen through the synchronizers, which keeps the read mux stable.
module async_fifo #(
  parameter int WIDTH = 25
) (
  input  logic             scan_en,
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  logic [WIDTH-1:0] entries [8];

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;
  logic       push;
  logic       pop;

  // Write side
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign push = write_enable & ~full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Each entry is clocked only when it is written, once in eight pushes
  for (genvar entry = 0; entry < 8; entry++) begin : gen_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(write_clk),
      .enable(push && write_pointer[2:0] == 3'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[entry] = value;
  end

  // Read side
  assign empty = read_gray == write_gray_synced;
  assign pop = read_enable & ~empty;
  assign read_pointer_next = read_pointer + 4'd1;
  assign read_data = entries[read_pointer[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Pointer crossings
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_pointer_sync
    synchronizer u_write_gray_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .data_in(write_gray[bit_index]),
      .data_out(write_gray_synced[bit_index])
    );

    synchronizer u_read_gray_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .data_in(read_gray[bit_index]),
      .data_out(read_gray_synced[bit_index])
    );
  end

endmodule
