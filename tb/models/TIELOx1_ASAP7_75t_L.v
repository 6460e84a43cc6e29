// Behavioural model of the kit's TIELOx1 cell, for the project's own simulations

module TIELOx1_ASAP7_75t_L (
  output L
);

  assign L = 1'b0;

endmodule
