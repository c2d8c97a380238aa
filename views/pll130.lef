# PLL macro abstract

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pll130
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pll130 0 0 ;
  SIZE 200 BY 160 ;
  SYMMETRY X Y ;

  PIN REF
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 30.11 159 30.37 160 ;
    END
  END REF

  PIN CLK
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 80.03 159 80.29 160 ;
    END
  END CLK

  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 119.87 159 120.13 160 ;
    END
  END EN

  PIN NDIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 124.67 159 124.93 160 ;
    END
  END NDIV[0]

  PIN NDIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 129.47 159 129.73 160 ;
    END
  END NDIV[1]

  PIN NDIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 134.27 159 134.53 160 ;
    END
  END NDIV[2]

  PIN NDIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 139.07 159 139.33 160 ;
    END
  END NDIV[3]

  PIN NDIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 143.87 159 144.13 160 ;
    END
  END NDIV[4]

  PIN NDIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 148.67 159 148.93 160 ;
    END
  END NDIV[5]

  PIN MDIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 153.47 159 153.73 160 ;
    END
  END MDIV[0]

  PIN MDIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 158.27 159 158.53 160 ;
    END
  END MDIV[1]

  PIN MDIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 163.07 159 163.33 160 ;
    END
  END MDIV[2]

  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 172.67 159 172.93 160 ;
    END
  END LOCK

  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 20 144 90 154 ;
    END
  END VDDA

  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 110 144 180 154 ;
    END
  END VSSA

  OBS
    LAYER Metal1 ;
      RECT 0 0 200 160 ;
    LAYER Metal2 ;
      RECT 0 0 200 158.5 ;
      RECT 0 158.5 29.61 160 ;
      RECT 30.87 158.5 79.53 160 ;
      RECT 80.79 158.5 119.37 160 ;
      RECT 120.63 158.5 124.17 160 ;
      RECT 125.43 158.5 128.97 160 ;
      RECT 130.23 158.5 133.77 160 ;
      RECT 135.03 158.5 138.57 160 ;
      RECT 139.83 158.5 143.37 160 ;
      RECT 144.63 158.5 148.17 160 ;
      RECT 149.43 158.5 152.97 160 ;
      RECT 154.23 158.5 157.77 160 ;
      RECT 159.03 158.5 162.57 160 ;
      RECT 163.83 158.5 172.17 160 ;
      RECT 173.43 158.5 200 160 ;
    LAYER Metal3 ;
      RECT 0 0 200 160 ;
    LAYER Metal4 ;
      RECT 0 0 200 160 ;
    LAYER Metal5 ;
      RECT 0 0 200 160 ;
    LAYER TopMetal1 ;
      RECT 0 0 200 142.36 ;
      RECT 0 155.64 200 160 ;
      RECT 0 142.36 18.36 155.64 ;
      RECT 91.64 142.36 108.36 155.64 ;
      RECT 181.64 142.36 200 155.64 ;
  END
END pll130

END LIBRARY
