(* keep *)
module pad_supply_iovdd ();

  // Supply pins are joined by the power grid, not by nets of the netlist
  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
