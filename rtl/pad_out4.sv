// Output pad, 4 mA
module pad_out4 (
  input  wire c2p,
  output wire pad
);

  // supply pins are joined by the flow
  sg13g2_IOPadOut4mA u_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
