module scan_out_mux (
  input  logic functional,
  input  logic scan,
  input  logic test_mode,
  output logic out
);

  // Kept as one cell so that chain stitching can rewire its scan input
  sg13g2_mux2_2 u_cell (
    .A0(functional),
    .A1(scan),
    .S(test_mode),
    .X(out)
  );

endmodule
