// Models of the cells that the Liberty views give no function for

// Clock gate: the enable is latched while CLK is low, and SCE forces the clock through in scan shift.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

// Bond pad, a pin on the port's net
module bondpad_70x70 (
  inout pad
);
endmodule
