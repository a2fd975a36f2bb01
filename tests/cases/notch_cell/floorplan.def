VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 8100 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 16200 8100 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 5400 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
