VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pectolite_bond_pad
  CLASS PAD INOUT ;
  ORIGIN 0 0 ;
  FOREIGN pectolite_bond_pad 0 0 ;
  SIZE 70.000 BY 77.000 ;
  SYMMETRY X Y R90 ;
  PIN pad
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 0.000 70.000 78.000 ;
      LAYER TopMetal1 ;
        RECT 0.000 0.000 70.000 78.000 ;
    END
  END pad
  OBS
    LAYER Metal3 ;
      RECT 0.000 0.000 70.000 70.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 70.000 70.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 70.000 70.000 ;
  END
END pectolite_bond_pad
END LIBRARY
