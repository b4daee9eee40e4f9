// Simulation model of the kit's inverter.
module INVx1_ASAP7_75t_R (
  Y,
  A
);

  output Y;
  input  A;

  assign Y = ~A;

endmodule
