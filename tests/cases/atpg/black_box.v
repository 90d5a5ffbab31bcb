// SRAM outputs are unknown in every capture, and its inputs observe nothing
module black_box (clk, rst_n, scan_en, scan_in, link_data);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] link_data;

  wire keep, address_source, address, read_0, read_1, masked, memory_capture;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (.A_DOUT({read_1, read_0}), .A_ADDR({address}), .A_CLK(clk));
  sg13g2_sdfrbpq_1 u_keep (.Q(keep), .CLK(clk), .D(keep), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_address (.Q(address_source), .CLK(clk), .D(address_source), .RESET_B(rst_n), .SCD(keep), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_memory (.Q(memory_capture), .CLK(clk), .D(read_0), .RESET_B(rst_n), .SCD(address_source), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_masked (.Q(link_data[0]), .CLK(clk), .D(masked), .RESET_B(rst_n), .SCD(memory_capture), .SCE(scan_en));
  sg13g2_buf_1 u_address_buffer (.A(address_source), .X(address));
  sg13g2_and2_1 u_mask (.A(read_1), .B(keep), .X(masked));
endmodule
