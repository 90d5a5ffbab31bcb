(* keep *)
module pad_supply_iovss ();

  // Supply pins are joined by the power grid, not by nets of the netlist
  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

endmodule
