VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_alpha\/data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1000 ) N ;
    - u_beta\/data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( u_alpha\/data_q\[0\]$_DFF_P_ CLK ) ( u_beta\/data_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - din ( PIN din ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_alpha\/data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - net2 ( u_alpha\/data_q\[0\]$_DFF_P_ QN ) ( _000001_ A ) + USE SIGNAL ;
END NETS
END DESIGN
