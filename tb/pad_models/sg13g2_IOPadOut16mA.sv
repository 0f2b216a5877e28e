// Behavioural model of the kit's 16 mA output pad for simulation.
module sg13g2_IOPadOut16mA (
  output wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule
