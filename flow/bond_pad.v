// Bond pad of the pad ring, metal only.
module pectolite_bond_pad (
  inout wire pad
);
endmodule
