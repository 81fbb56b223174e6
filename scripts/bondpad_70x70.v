// Bond pad of the kit's I/O library for simulation: metal only, no logic
module bondpad_70x70 (
  inout wire pad
);
endmodule
