// Bond pad of the pad ring, metal only.
module pectolite_bond_pad (
  input wire pad
);
endmodule
