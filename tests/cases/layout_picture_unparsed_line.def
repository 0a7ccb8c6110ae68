# A component with a placement status the reader does not know
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lathe_ras ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1620 1620 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1620 1620 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 4000 1620 ) N ;
    - _000002_ BUFx2_ASAP7_75t_R + PLACE ( 4500 1620 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
