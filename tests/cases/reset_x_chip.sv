// Chip top whose busy flag has no reset, for the reset X check's failure case
module unfolder_chip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        adc_clk,
  input  wire [11:0] adc_hg,
  input  wire [11:0] adc_lg,
  input  wire        ts_sync,
  input  wire        veto,
  output wire        busy,
  output wire [3:0]  link_data,
  output wire        link_clk,
  input  wire        link_ready,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in
);

  logic held;
  logic [3:0] count;

  always_ff @(posedge clk) begin
    held <= ~held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else begin
      count <= count + 4'd1;
    end
  end

  assign busy = held;
  assign link_clk = count[0];
  assign link_data = count;
  assign spi_miso = 1'b0;

endmodule
