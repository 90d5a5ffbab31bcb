// ADC and timestamp source for the power bench, with the loop word of the long cases
`timescale 1ns / 1ps
module sample_player
  import unfolder_tb_pkg::*;
(
  input  logic        adc_clk,
  output logic [11:0] adc_hg,
  output logic [11:0] adc_lg,
  output logic        ts_sync,
  output logic        veto
);

  localparam int SAMPLE_LOOP = 26;

  logic [31:0] samples [0:SAMPLE_WORDS - 1];
  real data_delay_ns = 0.75;
  bit  start_request = 0;
  bit  streaming = 0;
  bit  done = 0;
  int  index = 0;
  int  repeats_left = 0;
  int  passes_left = 0;
  int  loop_start = -1;
  bit  looping = 0;
  real start_ns = 0.0;
  real loop_ns = 0.0;
  real end_ns = 0.0;

  initial begin
    adc_hg = '0;
    adc_lg = '0;
    ts_sync = 1'b0;
    veto = 1'b0;
  end

  // The loop word names the first word of the period and how many more
  // passes follow.
  task automatic load(input string name);
    for (int i = 0; i < SAMPLE_WORDS; i++)
      samples[i] = 32'h8000_0000;
    $readmemh(name, samples);
    index = 0;
    repeats_left = 0;
    loop_start = -1;
    passes_left = 0;
    for (int i = 0; i < SAMPLE_WORDS; i++)
      if (samples[i][SAMPLE_END]) begin
        if (samples[i][SAMPLE_LOOP]) begin
          loop_start = samples[i][15:0];
          passes_left = samples[i][23:16];
        end
        break;
      end
    streaming = 0;
    done = 0;
    looping = 0;
    adc_hg = samples[0][23:12];
    adc_lg = samples[0][11:0];
  endtask

  task automatic start();
    start_request = 1;
    wait (streaming);
  endtask

  // Data changes a little after the falling edge
  always @(negedge adc_clk) begin
    #(data_delay_ns);
    if (start_request && !streaming) begin
      start_request = 0;
      streaming = 1;
      start_ns = $realtime;
    end
    if (streaming) begin
      if (repeats_left > 0) begin
        repeats_left--;
      end else begin
        if (samples[index][SAMPLE_END] && samples[index][SAMPLE_LOOP] && passes_left > 0) begin
          passes_left--;
          index = loop_start;
        end
        if (index == loop_start && !looping) begin
          looping = 1;
          loop_ns = $realtime;
        end
        if (samples[index][SAMPLE_REPEAT]) begin
          repeats_left = int'(samples[index][23:0]) - 1;
          index++;
        end else if (samples[index][SAMPLE_END]) begin
          streaming = 0;
          done = 1;
          end_ns = $realtime;
          ts_sync = 1'b0;
          veto = 1'b0;
        end else begin
          adc_hg = samples[index][23:12];
          adc_lg = samples[index][11:0];
          ts_sync = samples[index][SAMPLE_SYNC];
          veto = samples[index][SAMPLE_VETO];
          index++;
        end
      end
    end
  end

endmodule
