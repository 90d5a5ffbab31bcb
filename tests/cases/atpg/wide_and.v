// A 24-input AND captured by one cell: random loads almost never set every input
module wide_and (clk, rst_n, scan_en, scan_in, link_data);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] link_data;

  wire [23:0] q;
  wire [5:0] w;
  wire [1:0] v;
  wire wide;

  sg13g2_sdfrbpq_1 c0 (.Q(q[0]), .CLK(clk), .D(q[0]), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c1 (.Q(q[1]), .CLK(clk), .D(q[1]), .RESET_B(rst_n), .SCD(q[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c2 (.Q(q[2]), .CLK(clk), .D(q[2]), .RESET_B(rst_n), .SCD(q[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c3 (.Q(q[3]), .CLK(clk), .D(q[3]), .RESET_B(rst_n), .SCD(q[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c4 (.Q(q[4]), .CLK(clk), .D(q[4]), .RESET_B(rst_n), .SCD(q[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c5 (.Q(q[5]), .CLK(clk), .D(q[5]), .RESET_B(rst_n), .SCD(q[4]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c6 (.Q(q[6]), .CLK(clk), .D(q[6]), .RESET_B(rst_n), .SCD(q[5]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c7 (.Q(q[7]), .CLK(clk), .D(q[7]), .RESET_B(rst_n), .SCD(q[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c8 (.Q(q[8]), .CLK(clk), .D(q[8]), .RESET_B(rst_n), .SCD(q[7]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c9 (.Q(q[9]), .CLK(clk), .D(q[9]), .RESET_B(rst_n), .SCD(q[8]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c10 (.Q(q[10]), .CLK(clk), .D(q[10]), .RESET_B(rst_n), .SCD(q[9]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c11 (.Q(q[11]), .CLK(clk), .D(q[11]), .RESET_B(rst_n), .SCD(q[10]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c12 (.Q(q[12]), .CLK(clk), .D(q[12]), .RESET_B(rst_n), .SCD(q[11]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c13 (.Q(q[13]), .CLK(clk), .D(q[13]), .RESET_B(rst_n), .SCD(q[12]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c14 (.Q(q[14]), .CLK(clk), .D(q[14]), .RESET_B(rst_n), .SCD(q[13]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c15 (.Q(q[15]), .CLK(clk), .D(q[15]), .RESET_B(rst_n), .SCD(q[14]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c16 (.Q(q[16]), .CLK(clk), .D(q[16]), .RESET_B(rst_n), .SCD(q[15]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c17 (.Q(q[17]), .CLK(clk), .D(q[17]), .RESET_B(rst_n), .SCD(q[16]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c18 (.Q(q[18]), .CLK(clk), .D(q[18]), .RESET_B(rst_n), .SCD(q[17]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c19 (.Q(q[19]), .CLK(clk), .D(q[19]), .RESET_B(rst_n), .SCD(q[18]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c20 (.Q(q[20]), .CLK(clk), .D(q[20]), .RESET_B(rst_n), .SCD(q[19]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c21 (.Q(q[21]), .CLK(clk), .D(q[21]), .RESET_B(rst_n), .SCD(q[20]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c22 (.Q(q[22]), .CLK(clk), .D(q[22]), .RESET_B(rst_n), .SCD(q[21]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 c23 (.Q(q[23]), .CLK(clk), .D(q[23]), .RESET_B(rst_n), .SCD(q[22]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 observe (.Q(link_data[0]), .CLK(clk), .D(wide), .RESET_B(rst_n), .SCD(q[23]), .SCE(scan_en));

  sg13g2_and4_1 u_and_0 (.A(q[0]), .B(q[1]), .C(q[2]), .D(q[3]), .X(w[0]));
  sg13g2_and4_1 u_and_1 (.A(q[4]), .B(q[5]), .C(q[6]), .D(q[7]), .X(w[1]));
  sg13g2_and4_1 u_and_2 (.A(q[8]), .B(q[9]), .C(q[10]), .D(q[11]), .X(w[2]));
  sg13g2_and4_1 u_and_3 (.A(q[12]), .B(q[13]), .C(q[14]), .D(q[15]), .X(w[3]));
  sg13g2_and4_1 u_and_4 (.A(q[16]), .B(q[17]), .C(q[18]), .D(q[19]), .X(w[4]));
  sg13g2_and4_1 u_and_5 (.A(q[20]), .B(q[21]), .C(q[22]), .D(q[23]), .X(w[5]));
  sg13g2_and3_1 u_and_6 (.A(w[0]), .B(w[1]), .C(w[2]), .X(v[0]));
  sg13g2_and3_1 u_and_7 (.A(w[3]), .B(w[4]), .C(w[5]), .X(v[1]));
  sg13g2_and2_1 u_final (.A(v[0]), .B(v[1]), .X(wide));
endmodule
