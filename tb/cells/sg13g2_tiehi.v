// Tie-high cell model

`timescale 1ns/1ps

module sg13g2_tiehi (L_HI);

  output L_HI;

  assign L_HI = 1'b1;

endmodule
