// VDD pad of the core supply, kept although no signal reaches it
module pad_vdd ();

  // supply pins are joined by the flow
  (* keep *)
  sg13g2_IOPadVdd u_cell ();

endmodule
