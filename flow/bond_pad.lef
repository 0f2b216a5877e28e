VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pectolite_bond_pad
  CLASS COVER ;
  ORIGIN 0 0 ;
  FOREIGN pectolite_bond_pad 0 0 ;
  SIZE 70.000 BY 77.000 ;
  SYMMETRY X Y R90 ;
  PIN pad
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 0.000 70.000 77.000 ;
      LAYER TopMetal1 ;
        RECT 0.000 0.000 70.000 77.000 ;
    END
  END pad
END pectolite_bond_pad
END LIBRARY
