module sram_port #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 16,
  parameter int READ_CYCLES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [DATA_BITS-1:0]    write_data,
  output logic [DATA_BITS-1:0]    read_data,
  input  logic                    bist_block,
  input  logic                    bist_access,
  input  logic                    bist_read,
  output logic                    macro_enable,
  output logic                    macro_write,
  output logic                    macro_read,
  output logic [ADDRESS_BITS-1:0] macro_address,
  output logic [DATA_BITS-1:0]    macro_write_data,
  input  logic [DATA_BITS-1:0]    macro_read_data
);

  // Registers at the macro pins
  logic enable_q;
  logic write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= write;
    end
  end

  // The pins change only for an access, so that an idle macro sees no toggles
  always_ff @(posedge clk) begin
    if (enable) begin
      macro_address <= address;
    end
    if (enable && write) begin
      macro_write_data <= write_data;
    end
  end

  // The memory test holds the functional port off while it owns the macro
  assign macro_enable = enable_q & ~bist_block;
  assign macro_write = macro_enable & write_q;
  assign macro_read = macro_enable & ~write_q;

  // Output register next to the macro. It loads only at the end of the
  // macro's access, one or two cycles after the read edge, and holds that word
  // until the next read. Test reads land here too.
  logic read_q;
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= macro_read | bist_read;
    end
  end

  if (READ_CYCLES == 2) begin : gen_two_cycle
    // The access outlasts a period, so DOUT is taken at the second edge after
    // the read, a multicycle path in the constraints. No access, functional or
    // test, may start in the cycle after a read. A write two cycles after
    // leaves DOUT as it is.
    logic read_wait;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_wait <= 1'b0;
      end else begin
        read_wait <= read_q;
      end
    end

    assign read_done = read_wait;

    assert property (@(posedge clk) disable iff (!rst_n) !((macro_enable || bist_access) && read_q));
  end else begin : gen_one_cycle
    assign read_done = read_q;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_read_data;
    end
  end

endmodule
