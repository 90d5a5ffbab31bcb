(* keep *)
module pad_supply_vss ();

  // Supply pins are joined by the power grid, not by nets of the netlist
  (* keep *)
  sg13g2_IOPadVss u_cell ();

endmodule
