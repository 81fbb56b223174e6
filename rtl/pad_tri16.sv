// Tri-state output pad, 16 mA, driven while c2p_en is high
module pad_tri16 (
  input  wire c2p,
  input  wire c2p_en,
  output wire pad
);

  // supply pins are joined by the flow
  sg13g2_IOPadTriOut16mA u_cell (
    .pad    (pad),
    .c2p    (c2p),
    .c2p_en (c2p_en)
  );

endmodule
