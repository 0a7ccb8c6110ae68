# Ten placed cells, four of them SLVT (40 %), one tap cell and one macro
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lathe_ras ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_macro fakeram7_256x32 + FIXED ( 5000 0 ) N ;
    - _000001_ INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - _000002_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1200 0 ) N ;
    - _000003_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1400 0 ) N ;
    - _000004_ BUFx2_ASAP7_75t_SL + PLACED ( 1800 0 ) N ;
    - _000005_ AO22x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - _000006_ INVx2_ASAP7_75t_R + PLACED ( 2200 0 ) N ;
    - _000007_ NOR2xp33_ASAP7_75t_SL + PLACED ( 2400 0 ) N ;
    - _000008_ INVx1_ASAP7_75t_L + PLACED ( 2600 0 ) N ;
    - _000009_ OA21x2_ASAP7_75t_R + PLACED ( 2800 0 ) N ;
    - _000010_ XOR2xp5_ASAP7_75t_R
      + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
