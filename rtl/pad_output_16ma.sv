module pad_output_16ma (
  output wire  pad,
  input  logic core
);

  sg13g2_IOPadOut16mA u_cell (
    .pad(pad),
    .c2p(core)
  );

endmodule
