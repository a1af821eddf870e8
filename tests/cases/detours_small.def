VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN detours_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 500000 ) ;
COMPONENTS 7 ;
    - u_bank RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 100000 200000 ) N ;
    - drv_a sg13g2_inv_1 + PLACED ( 50000 50000 ) N ;
    - load_a sg13g2_inv_1 + PLACED ( 150000 50000 ) N ;
    - drv_b sg13g2_inv_1 + PLACED ( 400000 100000 ) N ;
    - load_b sg13g2_inv_1 + PLACED ( 400000 400000 ) N ;
    - drv_c sg13g2_inv_1 + PLACED ( 1000000 50000 ) N ;
    - load_c sg13g2_inv_1 + PLACED ( 1100000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 40000 51000 ) N ;
    - dout + NET floating + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 600000 450000 ) N ;
END PINS
NETS 6 ;
    - VDD ( drv_a VDD ) ( load_a VDD ) + USE POWER ;
    - din ( PIN din ) ( drv_a A ) + USE SIGNAL
      + ROUTED Metal2 ( 40000 51000 ) ( * 51680 ) Via2_YX
      NEW Metal3 ( 40000 51680 ) ( 50480 * )
      ;
    - straight ( drv_a Y ) ( load_a A ) + USE SIGNAL
      + ROUTED Metal3 ( 50960 51840 ) ( 150480 51840 0 )
      NEW Metal1 ( 50960 51840 ) Via1_YY
      NEW Metal2 TAPER ( 50960 51840 ) MASK 1 RECT ( -100 0 100 570 )
      NEW Metal2 ( 150480 51840 ) VIRTUAL ( 150480 60000 )
      ;
    - around ( drv_b Y ) ( load_b A ) + USE SIGNAL
      + ROUTED Metal3 ( 400960 101900 ) ( 50000 * )
      NEW Metal4 ( 50000 101900 ) ( * 401680 )
      NEW Metal3 ( 50000 401680 ) ( 400480 * )
      NEW Metal3 ( 50000 101900 ) Via3_XY
      NEW Metal3 ( 50000 401680 ) Via3_XY
      ;
    - near ( drv_c Y ) ( load_c A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000960 51890 ) ( * 251890 )
      NEW Metal3 ( 1000960 251890 ) ( 1100480 * )
      NEW Metal2 ( 1100480 251890 ) ( * 51690 )
      ;
    - floating ( PIN dout ) ( load_b Y ) + USE SIGNAL ;
END NETS
END DESIGN
