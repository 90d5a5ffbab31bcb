// out = a | (a & b): the AND output stuck at 0 changes nothing
module redundant (clk, rst_n, scan_en, scan_in, link_data);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] link_data;

  wire a, b, both, out;

  sg13g2_sdfrbpq_1 u_a (.Q(a), .CLK(clk), .D(a), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_b (.Q(b), .CLK(clk), .D(b), .RESET_B(rst_n), .SCD(a), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_out (.Q(link_data[0]), .CLK(clk), .D(out), .RESET_B(rst_n), .SCD(b), .SCE(scan_en));
  sg13g2_and2_1 u_and (.A(a), .B(b), .X(both));
  sg13g2_or2_1 u_or (.A(a), .B(both), .X(out));
endmodule
