VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metrics_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 90000 ) ;

ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
    - u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) FS ;
    - u_nor NOR2xp33_ASAP7_75t_SL + PLACED ( 540 0 ) FS ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 1620 0 ) FS ;
    - u_partition0 metrics_bad_partition + FIXED ( 5000 1000 ) N ;
    - u_partition1 metrics_bad_partition + FIXED ( 5000 26000 ) N ;
    - u_partition2 metrics_bad_partition + FIXED ( 5000 40000 ) N ;
    - u_partition3 metrics_bad_partition + FIXED ( 5000 54000 ) N ;
END COMPONENTS

END DESIGN
