// Reset hookup for the flop model

module sim_flop_reset (
  input  logic reset_in,
  output logic reset_out
);

  assign reset_out = reset_in;

endmodule
