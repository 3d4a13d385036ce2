// Revision field of INFO, 1 in release 1.4. Each bit has a tie cell of its
// own, kept through synthesis and layout, so a metal revision moves a bit's
// net to a spare tie cell of the other value.
module nlec_revision (
  output logic [3:0] revision
);

  TIEHIx1_ASAP7_75t_L u_bit0 (.H (revision[0]));
  TIELOx1_ASAP7_75t_L u_bit1 (.L (revision[1]));
  TIELOx1_ASAP7_75t_L u_bit2 (.L (revision[2]));
  TIELOx1_ASAP7_75t_L u_bit3 (.L (revision[3]));

endmodule
