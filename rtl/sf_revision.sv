// Revision field, each bit from a tie cell
module sf_revision #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] revision
);

  // Every bit has both a tie-high and a tie-low cell, and the one not used is
  // left with its output open. A metal-only change can then move a bit from
  // one cell to the other without a new cell.
  for (genvar i = 0; i < 16; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    if (VALUE[i]) begin : g_one
      assign revision[i] = high;
    end else begin : g_zero
      assign revision[i] = low;
    end
  end

endmodule
