// ============================================================================
// tpe_revision.sv : metal-programmable revision byte
// ============================================================================
module tpe_revision #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell side by side, and only the
  // cell of the bit's value is wired on. A later revision moves that one via
  // or M1/M2 wire to the other cell, so both cells stay in every bit.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[bit_index] = REVISION[bit_index] ? high : low;
  end

endmodule
