// Output pad, 16 mA
module pad_out16 (
  input  wire c2p,
  output wire pad
);

  // supply pins are joined by the flow
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
