// Bond pad of the layout: metal only, so its one pin passes nothing
module bondpad_70x70 (
  inout wire pad
);
endmodule
