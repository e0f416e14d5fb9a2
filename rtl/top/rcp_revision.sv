// Revision field of the ID register, with one tie cell for each bit.
module rcp_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Each cell is kept through synthesis and placement, so that a metal-only change can move a
  // bit to the tie of the other polarity placed beside it.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (VALUE[index]) begin : g_one
      (* keep *) TIEHIx1_ASAP7_75t_L u_tie (.H(revision[index]));
    end else begin : g_zero
      (* keep *) TIELOx1_ASAP7_75t_L u_tie (.L(revision[index]));
    end
  end

endmodule
