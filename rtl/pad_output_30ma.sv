module pad_output_30ma (
  inout  wire  pad,
  input  logic core
);

  sg13g2_IOPadOut30mA u_cell (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(pad),
    .c2p(core)
  );

endmodule
