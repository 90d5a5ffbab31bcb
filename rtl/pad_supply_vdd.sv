(* keep *)
module pad_supply_vdd ();

  // Supply pins are joined by the power grid, not by nets of the netlist
  (* keep *)
  sg13g2_IOPadVdd u_cell ();

endmodule
