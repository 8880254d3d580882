// Tie-low cell model

`timescale 1ns/1ps

module sg13g2_tielo (L_LO);

  output L_LO;

  assign L_LO = 1'b0;

endmodule
