// Carrier registers on the configuration bus, with shadowed settings and status read-back.
module str_carrier_regs #(
  parameter int EQ_TAPS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     datapath_rst_n,
  input  logic                     enabled,

  // CONFIGURATION BUS
  input  logic                     cfg_req,
  input  logic                     cfg_we,
  input  logic [7:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  // STATUS
  input  logic                     overflow,
  input  logic                     symbol,
  input  logic [31:0]              loop_v,
  input  logic [31:0]              loop_i,
  input  logic [31:0]              centroid,
  input  logic [EQ_TAPS-1:0][31:0] taps,

  // SETTINGS
  output logic                     hold,
  output logic                     adapt_en,
  output logic                     centroid_en,
  output logic                     loop_en,
  output logic [2:0]               mode,
  output logic [31:0]              m_nom,
  output logic [19:0]              recip,
  output logic [4:0]               kp_shift,
  output logic [4:0]               ki_shift,
  output logic [4:0]               kc_shift,
  output logic [4:0]               lms_shift,
  output logic [15:0]              radius1,
  output logic [15:0]              radius2,
  output logic [15:0]              radius3,
  output logic [15:0]              thresh12,
  output logic [15:0]              thresh23,
  output logic [15:0]              holdoff,
  output logic [EQ_TAPS-1:0][31:0] tap_init
);

  localparam logic [7:0] ADDR_CTRL     = 8'h00;
  localparam logic [7:0] ADDR_M_NOM    = 8'h01;
  localparam logic [7:0] ADDR_RECIP    = 8'h02;
  localparam logic [7:0] ADDR_GAINS    = 8'h03;
  localparam logic [7:0] ADDR_RADII    = 8'h04;
  localparam logic [7:0] ADDR_RADIUS3  = 8'h05;
  localparam logic [7:0] ADDR_THRESH   = 8'h06;
  localparam logic [7:0] ADDR_HOLDOFF  = 8'h07;
  localparam logic [7:0] ADDR_TAP_INIT = 8'h10;
  localparam logic [7:0] ADDR_STATUS   = 8'h20;
  localparam logic [7:0] ADDR_SYMBOLS  = 8'h21;
  localparam logic [7:0] ADDR_LOOP_V   = 8'h22;
  localparam logic [7:0] ADDR_LOOP_I   = 8'h23;
  localparam logic [7:0] ADDR_CENTROID = 8'h24;
  localparam logic [7:0] ADDR_TAP      = 8'h30;

  localparam int          CENTER = EQ_TAPS / 2;
  localparam logic [31:0] TAP_ONE = 32'h0000_4000;

  // REQUEST CAPTURE
  logic        request;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request      <= 1'b0;
      request_we   <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      request      <= cfg_req;
      request_we   <= cfg_we;
      request_addr <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  logic write;

  assign write = request && request_we;

  // WRITTEN VALUES
  logic [6:0]  ctrl_value;
  logic [31:0] m_nom_value;
  logic [19:0] recip_value;
  logic [19:0] gains_value;      // kp, ki, kc and lms shifts, five bits each
  logic [31:0] radii_value;
  logic [15:0] radius3_value;
  logic [31:0] thresh_value;
  logic [15:0] holdoff_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_value <= 7'h07;
    end else if (write && request_addr == ADDR_CTRL) begin
      ctrl_value <= request_data[6:0];
    end
  end

  logic m_nom_clk;
  logic recip_clk;
  logic gains_clk;
  logic radii_clk;
  logic radius3_clk;
  logic thresh_clk;
  logic holdoff_clk;

  str_clock_gate u_gate_m_nom (.clk(clk), .en(write && request_addr == ADDR_M_NOM), .rst_n(rst_n), .scan_en(scan_en), .gclk(m_nom_clk));
  str_clock_gate u_gate_recip (.clk(clk), .en(write && request_addr == ADDR_RECIP), .rst_n(rst_n), .scan_en(scan_en), .gclk(recip_clk));
  str_clock_gate u_gate_gains (.clk(clk), .en(write && request_addr == ADDR_GAINS), .rst_n(rst_n), .scan_en(scan_en), .gclk(gains_clk));
  str_clock_gate u_gate_radii (.clk(clk), .en(write && request_addr == ADDR_RADII), .rst_n(rst_n), .scan_en(scan_en), .gclk(radii_clk));
  str_clock_gate u_gate_radius3 (.clk(clk), .en(write && request_addr == ADDR_RADIUS3), .rst_n(rst_n), .scan_en(scan_en), .gclk(radius3_clk));
  str_clock_gate u_gate_thresh (.clk(clk), .en(write && request_addr == ADDR_THRESH), .rst_n(rst_n), .scan_en(scan_en), .gclk(thresh_clk));
  str_clock_gate u_gate_holdoff (.clk(clk), .en(write && request_addr == ADDR_HOLDOFF), .rst_n(rst_n), .scan_en(scan_en), .gclk(holdoff_clk));

  always_ff @(posedge m_nom_clk) begin
    if (!rst_n) m_nom_value <= '0;
    else m_nom_value <= request_data;
  end

  always_ff @(posedge recip_clk) begin
    if (!rst_n) recip_value <= 20'h10000;
    else recip_value <= request_data[19:0];
  end

  always_ff @(posedge gains_clk) begin
    if (!rst_n) gains_value <= '0;
    else gains_value <= {request_data[28:24], request_data[20:16], request_data[12:8], request_data[4:0]};
  end

  always_ff @(posedge radii_clk) begin
    if (!rst_n) radii_value <= '0;
    else radii_value <= request_data;
  end

  always_ff @(posedge radius3_clk) begin
    if (!rst_n) radius3_value <= '0;
    else radius3_value <= request_data[15:0];
  end

  always_ff @(posedge thresh_clk) begin
    if (!rst_n) thresh_value <= '0;
    else thresh_value <= request_data;
  end

  always_ff @(posedge holdoff_clk) begin
    if (!rst_n) holdoff_value <= '0;
    else holdoff_value <= request_data[15:0];
  end

  logic [EQ_TAPS-1:0][31:0] tap_init_value;

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_tap_init
    logic        tap_init_clk;
    logic [31:0] value;

    str_clock_gate u_gate (.clk(clk), .en(write && request_addr == ADDR_TAP_INIT + 8'(i)), .rst_n(rst_n), .scan_en(scan_en), .gclk(tap_init_clk));

    always_ff @(posedge tap_init_clk) begin
      if (!rst_n) value <= (i == CENTER) ? TAP_ONE : '0;
      else value <= request_data;
    end

    assign tap_init_value[i] = value;
  end

  // SHADOW COPIES
  // The working copy follows the written value while the datapath is in reset and holds while it runs.
  logic shadow_clk;

  str_clock_gate u_gate_shadow (.clk(clk), .en(!datapath_rst_n), .rst_n(rst_n), .scan_en(scan_en), .gclk(shadow_clk));

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      adapt_en    <= 1'b1;
      centroid_en <= 1'b1;
      loop_en     <= 1'b1;
      mode        <= '0;
      m_nom       <= '0;
      recip       <= 20'h10000;
      kp_shift    <= '0;
      ki_shift    <= '0;
      kc_shift    <= '0;
      lms_shift   <= '0;
      radius1     <= '0;
      radius2     <= '0;
      radius3     <= '0;
      thresh12    <= '0;
      thresh23    <= '0;
      holdoff     <= '0;
      for (int i = 0; i < EQ_TAPS; i++) begin
        tap_init[i] <= (i == CENTER) ? TAP_ONE : '0;
      end
    end else begin
      adapt_en    <= ctrl_value[0];
      centroid_en <= ctrl_value[1];
      loop_en     <= ctrl_value[2];
      mode        <= ctrl_value[6:4];
      m_nom       <= m_nom_value;
      recip       <= recip_value;
      kp_shift    <= gains_value[4:0];
      ki_shift    <= gains_value[9:5];
      kc_shift    <= gains_value[14:10];
      lms_shift   <= gains_value[19:15];
      radius1     <= radii_value[15:0];
      radius2     <= radii_value[31:16];
      radius3     <= radius3_value;
      thresh12    <= thresh_value[15:0];
      thresh23    <= thresh_value[31:16];
      holdoff     <= holdoff_value;
      tap_init    <= tap_init_value;
    end
  end

  assign hold = ctrl_value[3];

  // STICKY OVERFLOW
  // A new overflow in the cycle of a write-one-to-clear keeps the flag set.
  logic overflow_flag;
  logic overflow_clear;

  assign overflow_clear = write && request_addr == ADDR_STATUS && request_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) overflow_flag <= 1'b0;
    else overflow_flag <= overflow || (overflow_flag && !overflow_clear);
  end

  // SYMBOL COUNTER
  logic [31:0] symbols;
  logic        symbols_clk;

  str_clock_gate u_gate_symbols (.clk(clk), .en(symbol), .rst_n(datapath_rst_n), .scan_en(scan_en), .gclk(symbols_clk));

  always_ff @(posedge symbols_clk) begin
    if (!datapath_rst_n) symbols <= '0;
    else symbols <= symbols + 32'd1;
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_addr)
      ADDR_CTRL:     read_value = {25'd0, ctrl_value};
      ADDR_M_NOM:    read_value = m_nom_value;
      ADDR_RECIP:    read_value = {12'd0, recip_value};
      ADDR_GAINS:    read_value = {3'd0, gains_value[19:15], 3'd0, gains_value[14:10], 3'd0, gains_value[9:5], 3'd0, gains_value[4:0]};
      ADDR_RADII:    read_value = radii_value;
      ADDR_RADIUS3:  read_value = {16'd0, radius3_value};
      ADDR_THRESH:   read_value = thresh_value;
      ADDR_HOLDOFF:  read_value = {16'd0, holdoff_value};
      ADDR_STATUS:   read_value = {30'd0, enabled, overflow_flag};
      ADDR_SYMBOLS:  read_value = symbols;
      ADDR_LOOP_V:   read_value = loop_v;
      ADDR_LOOP_I:   read_value = loop_i;
      ADDR_CENTROID: read_value = centroid;
      default:       read_value = '0;
    endcase
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (request_addr == ADDR_TAP_INIT + 8'(i)) read_value = tap_init_value[i];
      if (request_addr == ADDR_TAP + 8'(i)) read_value = taps[i];
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= request;
      cfg_rdata <= (request && !request_we) ? read_value : '0;
    end
  end

endmodule
