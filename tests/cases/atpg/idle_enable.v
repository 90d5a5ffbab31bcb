// u_b takes the same net on its data and scan data pins, so its scan enable does nothing
module idle_enable (clk, rst_n, scan_en, scan_in, link_data);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] link_data;

  wire a, b, b_n;

  sg13g2_sdfrbpq_1 u_a (.Q(a), .CLK(clk), .D(a), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_b (.Q(b), .CLK(clk), .D(a), .RESET_B(rst_n), .SCD(a), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_out (.Q(link_data[0]), .CLK(clk), .D(b_n), .RESET_B(rst_n), .SCD(b), .SCE(scan_en));
  sg13g2_inv_1 u_inv (.A(b), .Y(b_n));
endmodule
