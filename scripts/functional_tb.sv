// Functional test at the pads of the final netlist, one 40 ns tester period a line of PERIODS_FILE
`timescale 1ns/1ps

module functional_tb;

  localparam int INPUTS = 38;
  localparam int OUTPUTS = 7;

  // Period record: clock pulse, inputs, then which outputs are compared and their values
  logic [INPUTS + 2 * OUTPUTS:0] periods [0:`PERIODS - 1];
  logic [INPUTS - 1:0] drive;
  logic [OUTPUTS - 1:0] care;
  logic [OUTPUTS - 1:0] value;
  logic pulse;
  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic spi_sclk = 1'b0;
  wire [OUTPUTS - 1:0] observe;
  int compared = 0;
  int mismatched = 0;
  int strobes;
  int mismatches;
  realtime period_start = 0;
  realtime latest [OUTPUTS];
  realtime earliest [OUTPUTS];
  realtime first [OUTPUTS];

  wire busy;
  wire link_clk;
  wire spi_miso;
  wire [3:0] link_data;

  // Inputs, in the order of the period record
  wire rst_n = drive[37];
  wire adc_clk_level = drive[36];
  wire spi_sclk_level = drive[35];
  wire spi_cs_n = drive[34];
  wire spi_mosi = drive[33];
  wire link_ready = drive[32];
  wire ts_sync = drive[31];
  wire veto = drive[30];
  wire test_mode = drive[29];
  wire scan_en = drive[28];
  wire [3:0] scan_in = drive[27:24];
  wire [11:0] adc_hg = drive[23:12];
  wire [11:0] adc_lg = drive[11:0];

  assign observe = {busy, link_clk, spi_miso, link_data};

  // Output changes nearest the strobe, from either side, as times within their period
  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : gen_changes
    always @(observe[output_index]) begin
      realtime offset = $realtime - period_start;
      if (offset <= `STROBE && offset > latest[output_index])
        latest[output_index] = offset;
      if (offset > `STROBE && offset < earliest[output_index])
        earliest[output_index] = offset;
      if ($realtime > 40 && offset < first[output_index])
        first[output_index] = offset;
    end
  end

  `TOP dut (
    .adc_clk(adc_clk),
    .busy(busy),
    .clk(clk),
    .link_clk(link_clk),
    .link_ready(link_ready),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .spi_cs_n(spi_cs_n),
    .spi_miso(spi_miso),
    .spi_mosi(spi_mosi),
    .spi_sclk(spi_sclk),
    .test_mode(test_mode),
    .ts_sync(ts_sync),
    .veto(veto),
    .adc_hg(adc_hg),
    .adc_lg(adc_lg),
    .link_data(link_data),
    .scan_in(scan_in)
  );

  // Every SRAM holds the memory test's last background: even bits 0, odd bits 1
  task automatic preset_memories;
    foreach (dut.\u_core.u_waveform_store.u_bank0.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word]) begin
      dut.\u_core.u_waveform_store.u_bank0.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word] = {32{2'b10}};
      dut.\u_core.u_waveform_store.u_bank1.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word] = {32{2'b10}};
      dut.\u_core.u_waveform_store.u_bank2.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word] = {32{2'b10}};
      dut.\u_core.u_waveform_store.u_bank3.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word] = {32{2'b10}};
    end
    foreach (dut.\u_core.u_kernel_library.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word]) begin
      dut.\u_core.u_kernel_library.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word] = {32{2'b10}};
      dut.\u_core.u_reciprocal_table.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word] = {32{2'b10}};
    end
    foreach (dut.\u_core.u_coefficient_store.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word])
      dut.\u_core.u_coefficient_store.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word] = {32{2'b10}};
    foreach (dut.\u_core.u_output_buffer.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word])
      dut.\u_core.u_output_buffer.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[word] = {32{2'b10}};
    // The last element's last read leaves its word on every A_DOUT
    dut.\u_core.u_waveform_store.u_bank0.u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r = {32{2'b10}};
    dut.\u_core.u_waveform_store.u_bank1.u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r = {32{2'b10}};
    dut.\u_core.u_waveform_store.u_bank2.u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r = {32{2'b10}};
    dut.\u_core.u_waveform_store.u_bank3.u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r = {32{2'b10}};
    dut.\u_core.u_kernel_library.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r = {32{2'b10}};
    dut.\u_core.u_reciprocal_table.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r = {32{2'b10}};
    dut.\u_core.u_coefficient_store.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r = {32{2'b10}};
    dut.\u_core.u_output_buffer.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r = {32{2'b10}};
  endtask

  // The memory test's last element reads the background through every read
  // register (the flops that load an SRAM's A_DOUT), and a part that passes it
  // has compared that word there, so each holds its background bit. The
  // script that writes this bench puts the task here, which forces a load in
  // the first 3 ns of period 0, before any clock edge.
  // Read registers preset here

  initial begin
    $readmemb(`PERIODS_FILE, periods);
    strobes = $fopen(`STROBES_FILE, "w");
    mismatches = $fopen(`MISMATCHES_FILE, "w");
    drive = periods[0][INPUTS + 2 * OUTPUTS - 1:2 * OUTPUTS];
    preset_memories();
    fork
      preset_read_registers();
    join_none
    foreach (latest[index]) begin
      latest[index] = 0;
      earliest[index] = 40;
      first[index] = 40;
    end
    for (int period = 0; period < `PERIODS; period++) begin
      period_start = $realtime;
      {pulse, drive, care, value} = periods[period];
      #10;
      adc_clk = adc_clk_level;
      spi_sclk = spi_sclk_level;
      #10 if (pulse) clk = 1'b1;
      #10 clk = 1'b0;
      #(`STROBE - 30);
      $fdisplay(strobes, "%b", observe);
      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++)
        if (care[bit_index]) begin
          compared++;
          if (observe[bit_index] !== value[bit_index]) begin
            mismatched++;
            $fdisplay(mismatches, "%0d %0d %b", period, bit_index, observe[bit_index]);
          end
        end
      #(40 - `STROBE);
    end
    $fclose(strobes);
    $fclose(mismatches);
    for (int index = OUTPUTS - 1; index >= 0; index--)
      $display("CHANGES output %0d first %0.3f ns, latest before the strobe %0.3f ns, earliest after it %0.3f ns",
               index, first[index], latest[index], earliest[index]);
    $display("RESULT periods %0d compared %0d mismatched %0d", `PERIODS, compared, mismatched);
    $finish;
  end

endmodule
