// IOVSS pad of the I/O supply, kept although no signal reaches it
module pad_iovss ();

  // supply pins are joined by the flow
  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

endmodule
