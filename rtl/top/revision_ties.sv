// Revision tie cells

module revision_ties #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  // Place a high and a low tie cell for every bit and wire up only the one
  // that gives the bit's value. The other stays open, so that the value can
  // later be changed in metal alone.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign value[b] = VALUE[b] ? high : low;
  end

endmodule
