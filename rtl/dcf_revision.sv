// Revision field of ID: eight pairs of one TIEHI and one TIELO kit cell. Each bit is wired to one cell of
// its pair, so a change in metal alone can set any revision. The cells carry keep, so that synthesis
// leaves the unused cell of each pair in place, and the flow marks all sixteen dont_touch before the
// floorplan's tie repair and places each pair side by side next to the register file's read multiplexer.
module dcf_revision #(
  parameter logic [7:0] REVISION = 8'h02
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_tie_hi (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_R u_tie_lo (.L(low));

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
