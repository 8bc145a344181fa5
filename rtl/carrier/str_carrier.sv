// One carrier: elastic buffer, timing recovery, equalizer, LMS updater and registers.
module str_carrier #(
  parameter int EQ_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,       // read by the chains that layout stitches
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // SCAN
  // The chains are stitched in layout, which replaces this tie.
  assign scan_out = '0;

  // RESETS
  localparam int RESET_ELASTIC     = 0;
  localparam int RESET_NCO         = 1;
  localparam int RESET_WINDOW      = 2;
  localparam int RESET_FARROW0     = 3;
  localparam int RESET_FARROW1     = 4;
  localparam int RESET_ALIGN       = 5;
  localparam int RESET_EQUALIZER   = 6;
  localparam int RESET_SLICER      = 7;
  localparam int RESET_LMS         = 8;
  localparam int RESET_TED         = 9;
  localparam int RESET_CENTROID    = 10;
  localparam int RESET_LOOP_FILTER = 11;
  localparam int RESET_REGS        = 12;
  localparam int RESET_OUTPUT      = 13;
  localparam int RESETS            = 14;

  logic               partition_rst_n;
  logic               enable_registered;
  logic               datapath_rst_source;
  logic [RESETS-1:0]  datapath_rst_n;  // one register for each unit to bound the fanout

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_rst_n   <= 1'b0;
      enable_registered <= 1'b0;
    end else begin
      partition_rst_n   <= 1'b1;
      enable_registered <= enable;
    end
  end

  // In test mode the datapath reset follows the partition reset alone, so that scan controls it from the
  // reset port without going through the enable register.
  assign datapath_rst_source = test_mode ? partition_rst_n : (partition_rst_n && enable_registered);

  always_ff @(posedge clk) begin
    if (!partition_rst_n) begin
      datapath_rst_n <= '0;
    end else begin
      datapath_rst_n <= {RESETS{datapath_rst_source}};
    end
  end

  // SETTINGS
  logic                     hold;
  logic                     adapt_en;
  logic                     centroid_en;
  logic                     loop_en;
  logic [2:0]               mode;
  logic [31:0]              m_nom;
  logic [19:0]              recip;
  logic [4:0]               kp_shift;
  logic [4:0]               ki_shift;
  logic [4:0]               kc_shift;
  logic [4:0]               lms_shift;
  logic [15:0]              radius1;
  logic [15:0]              radius2;
  logic [15:0]              radius3;
  logic [15:0]              thresh12;
  logic [15:0]              thresh23;
  logic [15:0]              holdoff;
  logic [EQ_TAPS-1:0][31:0] tap_init;

  // ELASTIC BUFFER
  logic        adv;
  logic [47:0] pair;
  logic        overflow;

  str_elastic u_elastic (
    .clk       (clk),
    .rst_n     (datapath_rst_n[RESET_ELASTIC]),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .hold      (hold),
    .adv       (adv),
    .pair      (pair),
    .overflow  (overflow)
  );

  // NCO
  logic [31:0] loop_v;
  logic [31:0] loop_i;
  logic [1:0]  strobe;
  logic [15:0] mu0;
  logic [15:0] mu1;

  str_nco u_nco (
    .clk     (clk),
    .rst_n   (datapath_rst_n[RESET_NCO]),
    .adv     (adv),
    .scan_en (scan_en),
    .m_nom   (m_nom),
    .recip   (recip),
    .loop_v  (loop_v),
    .strobe  (strobe),
    .mu0     (mu0),
    .mu1     (mu1)
  );

  // SAMPLE WINDOW
  // At step j + 3 the window holds pairs j + 2, j + 1, j and the later sample of pair j - 1, which are
  // x[2j - 1] to x[2j + 3] for the strobes of NCO step j.
  logic [47:0] pair_delay1;
  logic [47:0] pair_delay2;
  logic [47:0] pair_delay3;
  logic [23:0] sample_delay4;
  logic        window_clk;

  str_clock_gate u_gate_window (.clk(clk), .en(adv), .rst_n(datapath_rst_n[RESET_WINDOW]), .scan_en(scan_en), .gclk(window_clk));

  always_ff @(posedge window_clk) begin
    if (!datapath_rst_n[RESET_WINDOW]) begin
      pair_delay1   <= '0;
      pair_delay2   <= '0;
      pair_delay3   <= '0;
      sample_delay4 <= '0;
    end else begin
      pair_delay1   <= pair;
      pair_delay2   <= pair_delay1;
      pair_delay3   <= pair_delay2;
      sample_delay4 <= pair_delay3[47:24];
    end
  end

  // INTERPOLATORS
  logic        r0_valid;
  logic [23:0] r0;
  logic        r1_valid;
  logic [23:0] r1;

  str_farrow u_farrow0 (
    .clk     (clk),
    .rst_n   (datapath_rst_n[RESET_FARROW0]),
    .adv     (adv),
    .scan_en (scan_en),
    .strobe  (strobe[0]),
    .mu      (mu0),
    .x_m1    (sample_delay4),
    .x_0     (pair_delay3[23:0]),
    .x_1     (pair_delay3[47:24]),
    .x_2     (pair_delay2[23:0]),
    .r_valid (r0_valid),
    .r       (r0)
  );

  str_farrow u_farrow1 (
    .clk     (clk),
    .rst_n   (datapath_rst_n[RESET_FARROW1]),
    .adv     (adv),
    .scan_en (scan_en),
    .strobe  (strobe[1]),
    .mu      (mu1),
    .x_m1    (pair_delay3[23:0]),
    .x_0     (pair_delay3[47:24]),
    .x_1     (pair_delay2[23:0]),
    .x_2     (pair_delay2[47:24]),
    .r_valid (r1_valid),
    .r       (r1)
  );

  // ALIGN
  logic             pair_valid;
  logic [23:0]      mid;
  logic [23:0]      on;
  logic [1:0][35:0] mid_digits;
  logic [1:0][35:0] on_digits;

  str_align u_align (
    .clk        (clk),
    .rst_n      (datapath_rst_n[RESET_ALIGN]),
    .adv        (adv),
    .scan_en    (scan_en),
    .r0_valid   (r0_valid),
    .r0         (r0),
    .r1_valid   (r1_valid),
    .r1         (r1),
    .sym_valid  (pair_valid),
    .mid        (mid),
    .on         (on),
    .mid_digits (mid_digits),
    .on_digits  (on_digits)
  );

  // EQUALIZER
  logic [EQ_TAPS-1:0]       tap_we;
  logic [EQ_TAPS-1:0][31:0] tap_wdata;
  logic                     y_valid;
  logic [31:0]              y_on;
  logic [31:0]              y_mid;
  logic [EQ_TAPS-1:0][23:0] snap;

  str_equalizer #(.EQ_TAPS(EQ_TAPS)) u_equalizer (
    .clk        (clk),
    .rst_n      (datapath_rst_n[RESET_EQUALIZER]),
    .adv        (adv),
    .scan_en    (scan_en),
    .sym_valid  (pair_valid),
    .mid        (mid),
    .on         (on),
    .mid_digits (mid_digits),
    .on_digits  (on_digits),
    .tap_init   (tap_init),
    .tap_we     (tap_we),
    .tap_wdata  (tap_wdata),
    .y_valid    (y_valid),
    .y_on       (y_on),
    .y_mid      (y_mid),
    .snap       (snap)
  );

  // SLICER
  logic        d_valid;
  logic [31:0] d;
  logic [31:0] y_delayed;

  str_slicer u_slicer (
    .clk       (clk),
    .rst_n     (datapath_rst_n[RESET_SLICER]),
    .adv       (adv),
    .scan_en   (scan_en),
    .y_valid   (y_valid),
    .y_on      (y_on),
    .mode      (mode),
    .radius1   (radius1),
    .radius2   (radius2),
    .radius3   (radius3),
    .thresh12  (thresh12),
    .thresh23  (thresh23),
    .d_valid   (d_valid),
    .d         (d),
    .y_delayed (y_delayed)
  );

  // LMS UPDATER
  logic [EQ_TAPS-1:0][23:0] acc;
  logic [EQ_TAPS-1:0][31:0] taps;

  str_lms #(.EQ_TAPS(EQ_TAPS)) u_lms (
    .clk        (clk),
    .rst_n      (datapath_rst_n[RESET_LMS]),
    .adv        (adv),
    .scan_en    (scan_en),
    .d_valid    (d_valid),
    .d          (d),
    .y_delayed  (y_delayed),
    .snap_valid (y_valid),
    .snap       (snap),
    .adapt_en   (adapt_en),
    .mode       (mode),
    .holdoff    (holdoff),
    .lms_shift  (lms_shift),
    .tap_init   (tap_init),
    .tap_we     (tap_we),
    .tap_wdata  (tap_wdata),
    .acc        (acc),
    .taps       (taps)
  );

  // GARDNER DETECTOR
  logic        e_valid;
  logic [23:0] e_ted;

  str_ted u_ted (
    .clk     (clk),
    .rst_n   (datapath_rst_n[RESET_TED]),
    .adv     (adv),
    .scan_en (scan_en),
    .y_valid (y_valid),
    .y_on    (y_on),
    .y_mid   (y_mid),
    .e_valid (e_valid),
    .e_ted   (e_ted)
  );

  // TAP CENTROID
  logic [31:0] centroid;

  str_centroid #(.EQ_TAPS(EQ_TAPS)) u_centroid (
    .clk      (clk),
    .rst_n    (datapath_rst_n[RESET_CENTROID]),
    .adv      (adv),
    .scan_en  (scan_en),
    .acc      (acc),
    .centroid (centroid)
  );

  // LOOP FILTER
  str_loop_filter u_loop_filter (
    .clk         (clk),
    .rst_n       (datapath_rst_n[RESET_LOOP_FILTER]),
    .adv         (adv),
    .scan_en     (scan_en),
    .e_valid     (e_valid),
    .e_ted       (e_ted),
    .centroid    (centroid),
    .loop_en     (loop_en),
    .centroid_en (centroid_en),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift),
    .kc_shift    (kc_shift),
    .loop_v      (loop_v),
    .loop_i      (loop_i)
  );

  // SYMBOL OUTPUT
  // Datapath registers hold between steps, so a symbol is new only in the cycle after the step that wrote it.
  logic after_step;

  always_ff @(posedge clk) begin
    if (!datapath_rst_n[RESET_OUTPUT]) begin
      after_step <= 1'b0;
      sym_valid  <= 1'b0;
      sym_data   <= '0;
    end else begin
      after_step <= adv;
      sym_valid  <= after_step && y_valid;
      sym_data   <= y_on;
    end
  end

  // REGISTERS
  str_carrier_regs #(.EQ_TAPS(EQ_TAPS)) u_regs (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .datapath_rst_n (datapath_rst_n[RESET_REGS]),
    .enabled        (enable_registered),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .overflow       (overflow),
    .symbol         (sym_valid),
    .loop_v         (loop_v),
    .loop_i         (loop_i),
    .centroid       (centroid),
    .taps           (taps),
    .hold           (hold),
    .adapt_en       (adapt_en),
    .centroid_en    (centroid_en),
    .loop_en        (loop_en),
    .mode           (mode),
    .m_nom          (m_nom),
    .recip          (recip),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .kc_shift       (kc_shift),
    .lms_shift      (lms_shift),
    .radius1        (radius1),
    .radius2        (radius2),
    .radius3        (radius3),
    .thresh12       (thresh12),
    .thresh23       (thresh23),
    .holdoff        (holdoff),
    .tap_init       (tap_init)
  );

endmodule
