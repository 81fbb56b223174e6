// Input pad
module pad_in (
  input  wire pad,
  output wire p2c
);

  // supply pins are joined by the flow
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (p2c)
  );

endmodule
