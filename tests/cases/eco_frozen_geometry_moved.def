VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_geometry ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 34560 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 666 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 666 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_memory fakeregfile_64x64 + FIXED ( 4590 4320 ) N ;
    - u_gate AO21x1_ASAP7_75t_L + PLACED ( 20054 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - eco_inverter_1 INVx1_ASAP7_75t_L + PLACED ( 20432 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20160 34548 ) S ;
    - west_valid + NET west_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 17496 ) E ;
END PINS
END DESIGN
