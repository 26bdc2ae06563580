VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 0 ) ( 2000000 1100000 ) ( 1200000 1100000 ) ( 1200000 2000000 ) ( 0 2000000 ) ;
ROW ROW_0 CoreSite 9600 11340 N DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_bufmgr.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 300000 300000 ) W ;
    - notch_cell sg13g2_inv_1 + PLACED ( 1500000 1500000 ) N ;
    - west_cell sg13g2_inv_1 + PLACED ( 100000 1500000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1083180 ) N ;
    - scq_clk + NET scq_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1250400 360 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( west_cell A ) + USE SIGNAL ;
    - scq_clk ( PIN scq_clk ) ( west_cell Y ) + USE SIGNAL ;
END NETS
END DESIGN
