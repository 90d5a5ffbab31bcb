// The 64-window build has a top cell name of its own for its views
`ifdef UNFOLDER_W64
/* verilator lint_off DECLFILENAME */
module unfolder_chip_w64 (
/* verilator lint_on DECLFILENAME */
`else
module unfolder_chip (
`endif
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

  logic        core_clk;
  logic        core_rst_n;
  logic        core_adc_clk;
  logic [11:0] core_adc_hg;
  logic [11:0] core_adc_lg;
  logic        core_ts_sync;
  logic        core_veto;
  logic        core_busy;
  logic [3:0]  core_link_data;
  logic        core_link_clk;
  logic        core_link_ready;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  core_scan_in;

  // West: high-gain ADC bits

  pad_input pad_adc_hg_0 (
    .pad(adc_hg[0]),
    .core(core_adc_hg[0])
  );

  pad_input pad_adc_hg_1 (
    .pad(adc_hg[1]),
    .core(core_adc_hg[1])
  );

  pad_input pad_adc_hg_2 (
    .pad(adc_hg[2]),
    .core(core_adc_hg[2])
  );

  pad_input pad_adc_hg_3 (
    .pad(adc_hg[3]),
    .core(core_adc_hg[3])
  );

  pad_input pad_adc_hg_4 (
    .pad(adc_hg[4]),
    .core(core_adc_hg[4])
  );

  pad_input pad_adc_hg_5 (
    .pad(adc_hg[5]),
    .core(core_adc_hg[5])
  );

  pad_input pad_adc_hg_6 (
    .pad(adc_hg[6]),
    .core(core_adc_hg[6])
  );

  pad_input pad_adc_hg_7 (
    .pad(adc_hg[7]),
    .core(core_adc_hg[7])
  );

  pad_input pad_adc_hg_8 (
    .pad(adc_hg[8]),
    .core(core_adc_hg[8])
  );

  pad_input pad_adc_hg_9 (
    .pad(adc_hg[9]),
    .core(core_adc_hg[9])
  );

  pad_input pad_adc_hg_10 (
    .pad(adc_hg[10]),
    .core(core_adc_hg[10])
  );

  pad_input pad_adc_hg_11 (
    .pad(adc_hg[11]),
    .core(core_adc_hg[11])
  );

  // South: low-gain ADC bits and the ADC data clock

  pad_input pad_adc_lg_0 (
    .pad(adc_lg[0]),
    .core(core_adc_lg[0])
  );

  pad_input pad_adc_lg_1 (
    .pad(adc_lg[1]),
    .core(core_adc_lg[1])
  );

  pad_input pad_adc_lg_2 (
    .pad(adc_lg[2]),
    .core(core_adc_lg[2])
  );

  pad_input pad_adc_lg_3 (
    .pad(adc_lg[3]),
    .core(core_adc_lg[3])
  );

  pad_input pad_adc_lg_4 (
    .pad(adc_lg[4]),
    .core(core_adc_lg[4])
  );

  pad_input pad_adc_lg_5 (
    .pad(adc_lg[5]),
    .core(core_adc_lg[5])
  );

  pad_input pad_adc_lg_6 (
    .pad(adc_lg[6]),
    .core(core_adc_lg[6])
  );

  pad_input pad_adc_lg_7 (
    .pad(adc_lg[7]),
    .core(core_adc_lg[7])
  );

  pad_input pad_adc_lg_8 (
    .pad(adc_lg[8]),
    .core(core_adc_lg[8])
  );

  pad_input pad_adc_lg_9 (
    .pad(adc_lg[9]),
    .core(core_adc_lg[9])
  );

  pad_input pad_adc_lg_10 (
    .pad(adc_lg[10]),
    .core(core_adc_lg[10])
  );

  pad_input pad_adc_lg_11 (
    .pad(adc_lg[11]),
    .core(core_adc_lg[11])
  );

  pad_input pad_adc_clk (
    .pad(adc_clk),
    .core(core_adc_clk)
  );

  // East: link, SPI, reset and timestamp sync

  pad_output_30ma pad_link_data_0 (
    .pad(link_data[0]),
    .core(core_link_data[0])
  );

  pad_output_30ma pad_link_data_1 (
    .pad(link_data[1]),
    .core(core_link_data[1])
  );

  pad_output_30ma pad_link_data_2 (
    .pad(link_data[2]),
    .core(core_link_data[2])
  );

  pad_output_30ma pad_link_data_3 (
    .pad(link_data[3]),
    .core(core_link_data[3])
  );

  pad_output_30ma pad_link_clk (
    .pad(link_clk),
    .core(core_link_clk)
  );

  pad_input pad_link_ready (
    .pad(link_ready),
    .core(core_link_ready)
  );

  pad_input pad_spi_sclk (
    .pad(spi_sclk),
    .core(core_spi_sclk)
  );

  pad_input pad_spi_cs_n (
    .pad(spi_cs_n),
    .core(core_spi_cs_n)
  );

  pad_input pad_spi_mosi (
    .pad(spi_mosi),
    .core(core_spi_mosi)
  );

  pad_output_16ma pad_spi_miso (
    .pad(spi_miso),
    .core(core_spi_miso)
  );

  pad_input pad_rst_n (
    .pad(rst_n),
    .core(core_rst_n)
  );

  pad_input pad_ts_sync (
    .pad(ts_sync),
    .core(core_ts_sync)
  );

  // North: veto, busy, test and the core clock

  pad_input pad_veto (
    .pad(veto),
    .core(core_veto)
  );

  pad_output_16ma pad_busy (
    .pad(busy),
    .core(core_busy)
  );

  pad_input pad_test_mode (
    .pad(test_mode),
    .core(core_test_mode)
  );

  pad_input pad_scan_en (
    .pad(scan_en),
    .core(core_scan_en)
  );

  pad_input pad_scan_in_0 (
    .pad(scan_in[0]),
    .core(core_scan_in[0])
  );

  pad_input pad_scan_in_1 (
    .pad(scan_in[1]),
    .core(core_scan_in[1])
  );

  pad_input pad_scan_in_2 (
    .pad(scan_in[2]),
    .core(core_scan_in[2])
  );

  pad_input pad_scan_in_3 (
    .pad(scan_in[3]),
    .core(core_scan_in[3])
  );

  pad_input pad_clk (
    .pad(clk),
    .core(core_clk)
  );

  // Supply pads: five core pairs, four I/O pairs

  (* keep *)
  pad_supply_vdd pad_vdd_w ();

  (* keep *)
  pad_supply_vss pad_vss_w ();

  (* keep *)
  pad_supply_iovdd pad_iovdd_w ();

  (* keep *)
  pad_supply_iovss pad_iovss_w ();

  (* keep *)
  pad_supply_vdd pad_vdd_s ();

  (* keep *)
  pad_supply_vss pad_vss_s ();

  (* keep *)
  pad_supply_iovdd pad_iovdd_s ();

  (* keep *)
  pad_supply_vdd pad_vdd_e ();

  (* keep *)
  pad_supply_vss pad_vss_e ();

  (* keep *)
  pad_supply_iovdd pad_iovdd_e ();

  (* keep *)
  pad_supply_iovss pad_iovss_e ();

  (* keep *)
  pad_supply_vdd pad_vdd_n0 ();

  (* keep *)
  pad_supply_vdd pad_vdd_n1 ();

  (* keep *)
  pad_supply_vss pad_vss_n0 ();

  (* keep *)
  pad_supply_vss pad_vss_n1 ();

  (* keep *)
  pad_supply_iovdd pad_iovdd_n ();

  (* keep *)
  pad_supply_iovss pad_iovss_n0 ();

  (* keep *)
  pad_supply_iovss pad_iovss_n1 ();

  unfolder_core u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .adc_clk(core_adc_clk),
    .adc_hg(core_adc_hg),
    .adc_lg(core_adc_lg),
    .ts_sync(core_ts_sync),
    .veto(core_veto),
    .busy(core_busy),
    .link_data(core_link_data),
    .link_clk(core_link_clk),
    .link_ready(core_link_ready),
    .spi_sclk(core_spi_sclk),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in)
  );

endmodule
