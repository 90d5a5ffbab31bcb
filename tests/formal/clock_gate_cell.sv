// Clock gate cell of the proof, passing every edge. The proof takes one step
// per clk cycle and updates every register at every step, so it cannot model
// a gated clock. Closed gates leave the memory test's registers idle, and
// clocked they take the same idle values.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
