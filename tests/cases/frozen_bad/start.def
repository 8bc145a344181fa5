VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 16 ;
    - u_ram fakeregfile_64x64 + FIXED ( 25000 6000 ) N ;
    - clk_root BUFx2_ASAP7_75t_R + PLACED ( 10044 2160 ) N ;
    - in_buf BUFx2_ASAP7_75t_R + PLACED ( 2052 4320 ) N ;
    - in_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 3132 4320 ) N ;
    - in_inv INVx1_ASAP7_75t_L + PLACED ( 4536 4320 ) N ;
    - ram_nand NAND2xp5_ASAP7_75t_L + PLACED ( 22032 6480 ) N ;
    - out_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 35046 4320 ) N ;
    - out_inv INVx1_ASAP7_75t_L + PLACED ( 36450 4320 ) N ;
    - out_buf BUFx2_ASAP7_75t_R + PLACED ( 37044 4320 ) N ;
    - rst_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 3132 8640 ) N ;
    - rst_inv INVx1_ASAP7_75t_L + PLACED ( 4536 8640 ) N ;
    - spare_buf BUFx2_ASAP7_75t_R + PLACED ( 5076 8640 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2052 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2052 8640 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 2970 4320 ) N ;
    - FILLER_1 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 4860 4320 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2304 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4464 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8784 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39958 4464 ) N ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( clk_root A ) + USE CLOCK ;
    - clk_leaf ( clk_root Y ) ( in_reg CLK ) ( out_reg CLK ) ( rst_reg CLK )
      ( u_ram wclk ) ( u_ram rclk ) + USE CLOCK ;
    - din ( PIN din ) ( in_buf A ) + USE SIGNAL ;
    - din_buffered ( in_buf Y ) ( in_reg D ) + USE SIGNAL ;
    - in_q ( in_reg QN ) ( in_inv A ) + USE SIGNAL ;
    - ram_wdata ( in_inv Y ) ( u_ram wdata_in[0] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( rst_reg D ) + USE SIGNAL ;
    - rst_q ( rst_reg QN ) ( rst_inv A ) ( spare_buf A ) + USE SIGNAL ;
    - ram_wen ( rst_inv Y ) ( u_ram wen_in ) ( ram_nand B ) + USE SIGNAL ;
    - ram_ren ( spare_buf Y ) ( u_ram ren_in ) + USE SIGNAL ;
    - ram_rdata ( u_ram rdata_out[0] ) ( ram_nand A ) + USE SIGNAL ;
    - out_d ( ram_nand Y ) ( out_reg D ) + USE SIGNAL ;
    - out_q ( out_reg QN ) ( out_inv A ) + USE SIGNAL ;
    - out_qb ( out_inv Y ) ( out_buf A ) + USE SIGNAL
      + ROUTED M2 ( 36612 4464 ) ( 37134 * ) ;
    - dout ( out_buf Y ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN
