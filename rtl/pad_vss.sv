// VSS pad of the core supply, kept although no signal reaches it
module pad_vss ();

  // supply pins are joined by the flow
  (* keep *)
  sg13g2_IOPadVss u_cell ();

endmodule
