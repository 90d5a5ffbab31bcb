// One SRAM behind a registered port whose read register, read_data, takes
// A_DOUT in the cycle after the read, with its bits at the outputs
module register (clk, adc_clk, spi_sclk, rst_n, test_mode, scan_en, scan_in, enable, write, address, data, q, flag);
  input clk;
  input adc_clk;
  input spi_sclk;
  input rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  input enable;
  input write;
  input [1:0] address;
  input [1:0] data;
  output [1:0] q;
  output flag;

  wire enable_q, write_q, men, wen, ren, read_q, dly, load0, load1;
  wire [1:0] address_q;
  wire [1:0] data_q;
  wire [15:0] dout;

  sg13g2_sdfrbpq_1 u_enable (.Q(enable_q), .CLK(clk), .D(enable), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_write (.Q(write_q), .CLK(clk), .D(write), .RESET_B(rst_n), .SCD(enable_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_address0 (.Q(address_q[0]), .CLK(clk), .D(address[0]), .RESET_B(rst_n), .SCD(write_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_address1 (.Q(address_q[1]), .CLK(clk), .D(address[1]), .RESET_B(rst_n), .SCD(address_q[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_data0 (.Q(data_q[0]), .CLK(clk), .D(data[0]), .RESET_B(rst_n), .SCD(address_q[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_data1 (.Q(data_q[1]), .CLK(clk), .D(data[1]), .RESET_B(rst_n), .SCD(data_q[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_read (.Q(read_q), .CLK(clk), .D(ren), .RESET_B(rst_n), .SCD(data_q[1]), .SCE(scan_en));

  sg13g2_buf_1 u_men (.A(enable_q), .X(men));
  sg13g2_and2_1 u_wen (.A(enable_q), .B(write_q), .X(wen));
  sg13g2_nor2b_1 u_ren (.A(write_q), .B_N(enable_q), .Y(ren));
  sg13g2_tiehi u_dly (.L_HI(dly));

  RM_IHPSG13_1P_256x16_c2_bm_bist \u_w.u_sram  (.A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren),
    .A_ADDR({6'b000000, address_q}), .A_DIN({14'b00000000000000, data_q}), .A_DLY(dly), .A_DOUT(dout),
    .A_BM(16'b1111111111111111), .A_BIST_CLK(clk), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR(8'b00000000), .A_BIST_DIN(16'b0000000000000000),
    .A_BIST_BM(16'b0000000000000000));

  // read_data holds its word until the next read has reached A_DOUT
  sg13g2_mux2_1 u_load0 (.A0(q[0]), .A1(dout[0]), .S(read_q), .X(load0));
  sg13g2_mux2_1 u_load1 (.A0(q[1]), .A1(dout[1]), .S(read_q), .X(load1));
  sg13g2_sdfrbpq_1 \u_w.u_port.read_data[0]  (.Q(q[0]), .CLK(clk), .D(load0), .RESET_B(dly), .SCD(read_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_w.u_port.read_data[1]  (.Q(q[1]), .CLK(clk), .D(load1), .RESET_B(dly), .SCD(q[0]), .SCE(scan_en));

  sg13g2_and2_1 u_flag (.A(test_mode), .B(enable_q), .X(flag));
endmodule
