VERSION 5.8 ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
- u1 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u2 NAND2xp33_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u3 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u4 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- tap1 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- ram fakeram_256x128 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
