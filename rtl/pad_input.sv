module pad_input (
  inout  wire  pad,
  output logic core
);

  sg13g2_IOPadIn u_cell (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(pad),
    .p2c(core)
  );

endmodule
