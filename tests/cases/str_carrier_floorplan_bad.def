VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN str_carrier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 62100 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_ram_even fakeregfile_64x64 + FIXED ( 5000 30000 ) N ;
    - u_ram_odd fakeregfile_64x64 + FIXED ( 11070 2000 ) FN ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 40000 1080 ) N ;
    - stray BUFx2_ASAP7_75t_L + PLACED ( 19600 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 30000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 62148 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 10000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 6000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 62088 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ;
    - smp_valid ( PIN smp_valid ) ( stray A ) ;
    - scan_en ( PIN scan_en ) ( first SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - chain ( first QN ) ( second D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) ;
END NETS
END DESIGN
