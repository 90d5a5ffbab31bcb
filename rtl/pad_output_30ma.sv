module pad_output_30ma (
  output wire  pad,
  input  logic core
);

  sg13g2_IOPadOut30mA u_cell (
    .pad(pad),
    .c2p(core)
  );

endmodule
