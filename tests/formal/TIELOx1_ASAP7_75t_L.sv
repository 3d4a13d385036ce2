// Behavioural model of the ASAP7 tie-lo cell, for the proofs
module TIELOx1_ASAP7_75t_L (
  output L
);

  assign L = 1'b0;

endmodule
