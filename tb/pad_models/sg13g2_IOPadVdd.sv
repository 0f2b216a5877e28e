// Empty model of the kit's supply pad for simulation.
module sg13g2_IOPadVdd ();
endmodule
