// SPI mode 0 shift logic on the SPI clock. A low spi_cs_n period carries one
// command: {R/W, address} then 16 data bits for a write, or a dummy octet and
// 16 data bits on spi_miso for a read. Finished commands are left in holding
// registers with a toggle for the core, which keep their state across
// spi_cs_n and are cleared only by the pad reset.
module spi_shift_logic (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        pad_rst_n,
  input  logic        test_mode,
  input  logic [15:0] read_data,
  output logic [6:0]  hold_address,
  output logic [15:0] hold_data,
  output logic        write_toggle,
  output logic        read_toggle
);

  logic        shift_rst_n;
  logic [5:0]  bit_count;
  logic [22:0] shift;
  logic        read_command;
  logic        address_done;
  logic        write_done;
  logic [15:0] miso_shift;

  // spi_cs_n high clears the transfer, except in test mode where the tester owns every reset
  assign shift_rst_n = pad_rst_n & (test_mode | ~spi_cs_n);

  // Bit counter stops at 32, later clocks are ignored
  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count <= 6'd0;
      shift <= 23'd0;
      read_command <= 1'b0;
    end else begin
      if (!bit_count[5]) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count < 6'd23) begin
        shift <= {shift[21:0], spi_mosi};
      end
      if (bit_count == 6'd7) begin
        read_command <= shift[6];
      end
    end
  end

  // Command complete at the 8th edge of a read, the 24th of a write
  assign address_done = (bit_count == 6'd7) & shift[6];
  assign write_done = (bit_count == 6'd23) & ~shift[22];

  always_ff @(posedge spi_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      hold_address <= 7'd0;
      hold_data <= 16'd0;
      write_toggle <= 1'b0;
      read_toggle <= 1'b0;
    end else if (address_done) begin
      hold_address <= {shift[5:0], spi_mosi};
      read_toggle <= ~read_toggle;
    end else if (write_done) begin
      hold_address <= shift[21:15];
      hold_data <= {shift[14:0], spi_mosi};
      write_toggle <= ~write_toggle;
    end
  end

  // Read data, loaded on the falling edge after the 16th rising edge. The core
  // fetched it during the dummy octet and holds it, so it is stable here.
  always_ff @(negedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_shift <= 16'd0;
    end else if ((bit_count == 6'd16) & read_command) begin
      miso_shift <= read_data;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[15];

endmodule
