// A cell behind a clock gate whose enable is loaded into another cell
module gated (clk, rst_n, scan_en, scan_in, data, link_data);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  input data;
  output [0:0] link_data;

  wire enable, gated_clock;

  sg13g2_sdfrbpq_1 u_enable (.Q(enable), .CLK(clk), .D(enable), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_slgcp_1 u_gate (.GATE(enable), .SCE(scan_en), .CLK(clk), .GCLK(gated_clock));
  sg13g2_sdfrbpq_1 u_held (.Q(link_data[0]), .CLK(gated_clock), .D(data), .RESET_B(rst_n), .SCD(enable), .SCE(scan_en));
endmodule
