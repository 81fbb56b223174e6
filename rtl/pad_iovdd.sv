// IOVDD pad of the I/O supply, kept although no signal reaches it
module pad_iovdd ();

  // supply pins are joined by the flow
  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
