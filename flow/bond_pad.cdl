* Bond pad of the pad ring, metal only
.SUBCKT pectolite_bond_pad pad
.ENDS pectolite_bond_pad
