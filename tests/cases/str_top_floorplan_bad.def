VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN str_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 480000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 477360 FS DO 5800 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_carrier0 str_carrier + FIXED ( 12096 250000 ) N ;
    - u_carrier1 str_carrier + FIXED ( 12096 360000 ) N ;
    - u_carrier2 str_carrier + FIXED ( 12096 130000 ) FS ;
    - u_carrier3 str_carrier + FIXED ( 4000 12960 ) N ;
    - u_merge0.u_ram_low.u_mem fakeregfile_128x64 + FIXED ( 280000 20000 ) FN ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 50000 110000 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 150000 2160 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 160000 2160 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 200000 ) N ;
    - chn_valid[0] + NET chn_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 319988 300000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 250000 12 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 12 ) N ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 200000 12 ) N ;
    - scan_out[64] + NET scan_out[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 210000 12 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ;
    - scan_en ( PIN scan_en ) ( first SE ) ( u_carrier0 scan_en ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_buffer A ) ;
    - scan_to_partition ( scan_buffer Y ) ( u_carrier1 scan_in[0] ) ;
    - scan_in[64] ( PIN scan_in[64] ) ( first SI ) ;
    - chain ( first QN ) ( second SI )
      + ROUTED M8 ( 52000 111000 ) ( 152000 * ) ;
END NETS
END DESIGN
