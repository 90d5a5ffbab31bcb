// Two-cycle (waveform bank) SRAM wrapper fed by three-stage command queues, with a collar's bist_enable cell
module ram_two_cycle (clk, rst_n, scan_en, scan_in, link_data);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] link_data;

  wire low, high;
  wire enable_0, enable_1, enable, write_0, write_1, write;
  wire address0_0, address0_1, address0, address1_0, address1_1, address1;
  wire data0_0, data0_1, data0, data1_0, data1_1, data1;
  wire command_enable, bist_enable, block, block_n;
  wire enable_q, write_q, write_n, load_data;
  wire address_q0, address_q1, address_d0, address_d1, address_pin0, address_pin1;
  wire data_q0, data_q1, data_d0, data_d1, data_pin0, data_pin1;
  wire macro_enable, macro_write, macro_read, read_q;
  wire read_0, read_1, read_d0, read_d1, read_data0, read_wait;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));

  // Command queues: the last stage drives the port
  sg13g2_sdfrbpq_1 u_enable_0 (.Q(enable_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_enable_1 (.Q(enable_1), .CLK(clk), .D(enable_0), .RESET_B(rst_n), .SCD(enable_0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_enable_2 (.Q(enable), .CLK(clk), .D(enable_1), .RESET_B(rst_n), .SCD(enable_1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_write_0 (.Q(write_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(enable), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_write_1 (.Q(write_1), .CLK(clk), .D(write_0), .RESET_B(rst_n), .SCD(write_0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_write_2 (.Q(write), .CLK(clk), .D(write_1), .RESET_B(rst_n), .SCD(write_1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_address0_0 (.Q(address0_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(write), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_address0_1 (.Q(address0_1), .CLK(clk), .D(address0_0), .RESET_B(rst_n), .SCD(address0_0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_address0_2 (.Q(address0), .CLK(clk), .D(address0_1), .RESET_B(rst_n), .SCD(address0_1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_address1_0 (.Q(address1_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(address0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_address1_1 (.Q(address1_1), .CLK(clk), .D(address1_0), .RESET_B(rst_n), .SCD(address1_0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_address1_2 (.Q(address1), .CLK(clk), .D(address1_1), .RESET_B(rst_n), .SCD(address1_1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_data0_0 (.Q(data0_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(address1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_data0_1 (.Q(data0_1), .CLK(clk), .D(data0_0), .RESET_B(rst_n), .SCD(data0_0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_data0_2 (.Q(data0), .CLK(clk), .D(data0_1), .RESET_B(rst_n), .SCD(data0_1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_data1_0 (.Q(data1_0), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(data0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_data1_1 (.Q(data1_1), .CLK(clk), .D(data1_0), .RESET_B(rst_n), .SCD(data1_0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_data1_2 (.Q(data1), .CLK(clk), .D(data1_1), .RESET_B(rst_n), .SCD(data1_1), .SCE(scan_en));

  // Collar: the sequencer's enable command, bist_enable and the claim on the port
  sg13g2_sdfrbpq_1 u_command (.Q(command_enable), .CLK(clk), .D(command_enable), .RESET_B(rst_n), .SCD(data1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_bist_enable (.Q(bist_enable), .CLK(clk), .D(command_enable), .RESET_B(rst_n), .SCD(command_enable), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_block (.Q(block), .CLK(clk), .D(command_enable), .RESET_B(rst_n), .SCD(bist_enable), .SCE(scan_en));

  // Port registers
  sg13g2_sdfrbpq_1 u_enable_q (.Q(enable_q), .CLK(clk), .D(enable), .RESET_B(rst_n), .SCD(block), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_write_q (.Q(write_q), .CLK(clk), .D(write), .RESET_B(rst_n), .SCD(enable_q), .SCE(scan_en));
  sg13g2_mux2_1 u_address_mux0 (.A0(address_q0), .A1(address0), .S(enable), .X(address_d0));
  sg13g2_mux2_1 u_address_mux1 (.A0(address_q1), .A1(address1), .S(enable), .X(address_d1));
  sg13g2_sdfrbpq_1 u_address_q0 (.Q(address_q0), .CLK(clk), .D(address_d0), .RESET_B(rst_n), .SCD(write_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_address_q1 (.Q(address_q1), .CLK(clk), .D(address_d1), .RESET_B(rst_n), .SCD(address_q0), .SCE(scan_en));
  sg13g2_and2_1 u_load_data (.A(enable), .B(write), .X(load_data));
  sg13g2_mux2_1 u_data_mux0 (.A0(data_q0), .A1(data0), .S(load_data), .X(data_d0));
  sg13g2_mux2_1 u_data_mux1 (.A0(data_q1), .A1(data1), .S(load_data), .X(data_d1));
  sg13g2_sdfrbpq_1 u_data_q0 (.Q(data_q0), .CLK(clk), .D(data_d0), .RESET_B(rst_n), .SCD(address_q1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_data_q1 (.Q(data_q1), .CLK(clk), .D(data_d1), .RESET_B(rst_n), .SCD(data_q0), .SCE(scan_en));

  // Buffers at the macro pins, enables gated by the collar's claim
  sg13g2_buf_1 u_address_buffer0 (.A(address_q0), .X(address_pin0));
  sg13g2_buf_1 u_address_buffer1 (.A(address_q1), .X(address_pin1));
  sg13g2_buf_1 u_data_buffer0 (.A(data_q0), .X(data_pin0));
  sg13g2_buf_1 u_data_buffer1 (.A(data_q1), .X(data_pin1));
  sg13g2_inv_1 u_block_inverter (.A(block), .Y(block_n));
  sg13g2_and2_1 u_macro_enable (.A(enable_q), .B(block_n), .X(macro_enable));
  sg13g2_and2_1 u_macro_write (.A(macro_enable), .B(write_q), .X(macro_write));
  sg13g2_inv_1 u_write_inverter (.A(write_q), .Y(write_n));
  sg13g2_and2_1 u_macro_read (.A(macro_enable), .B(write_n), .X(macro_read));

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (.A_CLK(clk), .A_MEN(macro_enable), .A_WEN(macro_write), .A_REN(macro_read),
    .A_ADDR({low, low, low, low, address_pin1, address_pin0}), .A_DIN({data_pin1, data_pin0}), .A_DLY(high),
    .A_DOUT({read_1, read_0}), .A_BM({high, high}), .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(low),
    .A_BIST_WEN(low), .A_BIST_REN(low), .A_BIST_ADDR({low, low, low, low, low, low}), .A_BIST_DIN({low, low}),
    .A_BIST_BM({high, high}));

  // Read register, loaded two edges after the read
  sg13g2_sdfrbpq_1 u_read_q (.Q(read_q), .CLK(clk), .D(macro_read), .RESET_B(rst_n), .SCD(data_q1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_read_wait (.Q(read_wait), .CLK(clk), .D(read_q), .RESET_B(rst_n), .SCD(read_q), .SCE(scan_en));
  sg13g2_mux2_1 u_read_mux0 (.A0(read_data0), .A1(read_0), .S(read_wait), .X(read_d0));
  sg13g2_mux2_1 u_read_mux1 (.A0(link_data[0]), .A1(read_1), .S(read_wait), .X(read_d1));
  sg13g2_sdfrbpq_1 u_read_data0 (.Q(read_data0), .CLK(clk), .D(read_d0), .RESET_B(rst_n), .SCD(read_wait), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_read_data1 (.Q(link_data[0]), .CLK(clk), .D(read_d1), .RESET_B(rst_n), .SCD(read_data0), .SCE(scan_en));
endmodule
