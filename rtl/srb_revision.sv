// Revision number on tie cells, so that a new revision needs metal changes alone.
module srb_revision (
  output logic [7:0] revision
);

  // Every bit has a TIEHI and a TIELO cell side by side. The bit is wired to one of them and
  // the other output is left open, so a revision moves only the connection in metal.
  localparam logic [7:0] REVISION = 8'h02;

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (.H (high));
    TIELOx1_ASAP7_75t_R u_low  (.L (low));

    assign revision[index] = REVISION[index] ? high : low;
  end

endmodule
