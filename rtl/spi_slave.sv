// SPI slave: the shift logic on the SPI clock and the command handover to clk.
// Each command toggle is synchronized and turned into a one-cycle reg_write or
// reg_read with the holding registers copied. A transfer counts only once the
// core has seen spi_cs_n high out of reset and then falling, so a reset
// released in mid-transfer cannot turn the rest of it into a command.
module spi_slave (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        pad_rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  logic [6:0]  hold_address;
  logic [15:0] hold_data;
  logic        write_toggle;
  logic        read_toggle;
  logic        write_sync;
  logic        read_sync;
  logic        select_sync;
  logic        write_seen;
  logic        read_seen;
  logic        select_seen;
  logic        armed;
  logic        write_event;
  logic        read_event;

  spi_shift_logic u_shift (
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .pad_rst_n(pad_rst_n),
    .test_mode(test_mode),
    .read_data(reg_read_data),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .write_toggle(write_toggle),
    .read_toggle(read_toggle)
  );

  // Crossing into clk
  synchronizer u_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(write_toggle),
    .data_out(write_sync)
  );

  synchronizer u_read_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(read_toggle),
    .data_out(read_sync)
  );

  // Resets to 0 so that select high is seen only once it is really high
  synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_select_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(spi_cs_n),
    .data_out(select_sync)
  );

  assign write_event = write_sync ^ write_seen;
  assign read_event = read_sync ^ read_seen;

  // A synchronized falling edge of spi_cs_n implies it was seen high since
  // reset, so it arms this transfer and every later one. The flag also covers
  // the toggles that arrive after spi_cs_n has risen again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      select_seen <= 1'b0;
      armed <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
    end else begin
      write_seen <= write_sync;
      read_seen <= read_sync;
      select_seen <= select_sync;
      if (select_seen & ~select_sync) begin
        armed <= 1'b1;
      end
      reg_write <= armed & write_event;
      reg_read <= armed & read_event;
    end
  end

  // Holding registers are stable for two cycles before their toggle is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_address <= 7'd0;
      reg_write_data <= 16'd0;
    end else begin
      if (write_event | read_event) begin
        reg_address <= hold_address;
      end
      if (write_event) begin
        reg_write_data <= hold_data;
      end
    end
  end

endmodule
