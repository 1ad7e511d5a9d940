# Three SLVT cells of ten: 30%, over the 28% limit, so scripts/vt_mix.py
# must fail. The tap cell and the SRAM do not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_ram fakeram_32x46 + FIXED ( 5000 5000 ) N ;
    - u_0 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_1 INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_2 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_3 SDFHx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_4 BUFx4_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - u_5 AND2x2_ASAP7_75t_L + PLACED ( 2000 270 ) FS ;
    - u_6 OR2x2_ASAP7_75t_L + PLACED ( 3000 270 ) FS ;
    - u_7 BUFx6f_ASAP7_75t_SL + PLACED ( 1000 540 ) N ;
    - u_8 INVx3_ASAP7_75t_SL + PLACED ( 2000 540 ) N ;
    - u_9 XOR2x2_ASAP7_75t_SL + PLACED ( 3000 540 ) N ;
END COMPONENTS
END DESIGN
