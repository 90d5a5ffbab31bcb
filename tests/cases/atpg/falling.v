// A falling-edge cell heads the chain; it captures the rising cell after the rising edge
module falling (clk, rst_n, scan_en, scan_in, link_data);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] link_data;

  wire clock_inverted, head, middle;

  sg13g2_inv_1 u_clock_inverter (.A(clk), .Y(clock_inverted));
  sg13g2_sdfrbpq_1 u_head (.Q(head), .CLK(clock_inverted), .D(middle), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_middle (.Q(middle), .CLK(clk), .D(head), .RESET_B(rst_n), .SCD(head), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_tail (.Q(link_data[0]), .CLK(clk), .D(head), .RESET_B(rst_n), .SCD(middle), .SCE(scan_en));
endmodule
