// Time-shared decision-directed LMS tap updater with 24-bit tap accumulators.
module str_lms #(
  parameter int EQ_TAPS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      adv,
  input  logic                      scan_en,
  input  logic                      d_valid,
  input  logic [31:0]               d,
  input  logic [31:0]               y_delayed,
  input  logic                      snap_valid,
  input  logic [EQ_TAPS-1:0][23:0]  snap,
  input  logic                      adapt_en,
  // Only bit 2 of the modulation matters here, since decisions exist for modes 0 to 3.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]               holdoff,
  input  logic [4:0]                lms_shift,
  input  logic [EQ_TAPS-1:0][31:0]  tap_init,
  output logic [EQ_TAPS-1:0]        tap_we,
  output logic [EQ_TAPS-1:0][31:0]  tap_wdata,
  output logic [EQ_TAPS-1:0][23:0]  acc,
  output logic [EQ_TAPS-1:0][31:0]  taps             // the taps as they stand, for read-back
);

  localparam int UNITS = (EQ_TAPS + 1) / 2;
  localparam int PW = 28;                            // real product
  localparam int XW = 30;                            // product extended past the largest shift
  localparam int AW = 28;                            // accumulator sum before saturation
  localparam logic signed [AW-1:0] ACC_MAX = AW'(8388607);
  localparam logic signed [AW-1:0] ACC_MIN = -AW'(8388608);

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) return 16'h7fff;
    if (value < -17'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [23:0] sat24(input logic signed [AW-1:0] value);
    if (value > ACC_MAX) return 24'h7fffff;
    if (value < ACC_MIN) return 24'h800000;
    return value[23:0];
  endfunction

  // Each 12-bit sample component is held as six radix-4 digits d = -2 b[2k+1] + b[2k] + b[2k-1], in the
  // flags {two, one, negative} of bits 3k+2:3k, so that no recoding lies in front of the partial products.
  function automatic logic [35:0] digits(input logic [23:0] sample);
    logic [35:0] result;
    logic [2:0]  bits;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 6; k++) begin
        bits = {sample[12*c + 2*k + 1], sample[12*c + 2*k], (k == 0) ? 1'b0 : sample[12*c + 2*k - 1]};
        result[18*c + 3*k]     = bits[2];
        result[18*c + 3*k + 1] = bits[1] ^ bits[0];
        result[18*c + 3*k + 2] = (bits == 3'b100) || (bits == 3'b011);
      end
    end
    return result;
  endfunction

  // Each partial product is the error, twice the error or 0, inverted for a negative digit, with the
  // digit's negative flag added at its lowest bit.
  function automatic logic [PW-1:0] product(input logic [15:0] error, input logic [17:0] digit);
    logic [5:0][PW-1:0] partial;
    logic [PW-1:0]      negatives;
    logic [17:0]        magnitude;
    negatives = '0;
    for (int k = 0; k < 6; k++) begin
      magnitude = digit[3*k+1] ? {{2{error[15]}}, error} : (digit[3*k+2] ? {error[15], error, 1'b0} : 18'd0);
      if (digit[3*k]) magnitude = ~magnitude;
      partial[k] = PW'($signed(magnitude)) << (2 * k);
      negatives[2*k] = digit[3*k];
    end
    return partial[0] + partial[1] + partial[2] + partial[3] + partial[4] + partial[5] + negatives;
  endfunction

  // The shifted sum of two products is split so that no carry crosses between the products before the
  // shift: floor((a + b + cin) / 2^k) is (a >>> k) + (b >>> k) plus the carry out of their low k bits.
  function automatic logic signed [AW-1:0] shifted_pair(input logic [PW-1:0] a, input logic [PW-1:0] b,
                                                        input logic invert_b, input logic [4:0] shift);
    logic signed [XW-1:0] a_wide;
    logic signed [XW-1:0] b_wide;
    a_wide = XW'($signed(a));
    b_wide = XW'($signed(b));
    if (invert_b) b_wide = ~b_wide;
    return AW'((a_wide >>> 3) >>> shift) + AW'((b_wide >>> 3) >>> shift);
  endfunction

  function automatic logic low_carry(input logic [PW-1:0] a, input logic [PW-1:0] b, input logic invert_b,
                                     input logic [XW-1:0] mask);
    logic [XW-1:0] a_wide;
    logic [XW-1:0] b_wide;
    logic [XW:0]   low_sum;
    a_wide = XW'($signed(a));
    b_wide = XW'($signed(b));
    if (invert_b) b_wide = ~b_wide;
    low_sum = {1'b0, a_wide & mask} + {1'b0, b_wide & mask} + (XW+1)'(invert_b);
    return |(low_sum & ~{1'b0, mask});
  endfunction

  // REGRESSOR STORE
  // The store registers have no reset, because each is read only behind the valid flag of its stage.
  logic [EQ_TAPS-1:0][23:0] store1_q;
  logic [EQ_TAPS-1:0][23:0] store2_q;
  logic                     store1_valid;
  logic                     store1_clk;
  logic                     store2_clk;

  str_clock_gate u_gate_store1 (.clk(clk), .en(adv & snap_valid), .rst_n(rst_n), .scan_en(scan_en), .gclk(store1_clk));
  str_clock_gate u_gate_store2 (.clk(clk), .en(adv & store1_valid), .rst_n(rst_n), .scan_en(scan_en), .gclk(store2_clk));

  always_ff @(posedge store1_clk) begin
    store1_q <= snap;
  end

  always_ff @(posedge store2_clk) begin
    store2_q <= store1_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) store1_valid <= 1'b0;
    else if (adv) store1_valid <= snap_valid;
  end

  // SYMBOL COUNT
  logic [15:0] symbols;
  logic        active;
  logic        load;

  always_ff @(posedge clk) begin
    if (!rst_n) symbols <= '0;
    else if (adv && d_valid && symbols != 16'hffff) symbols <= symbols + 16'd1;
  end

  assign active = adapt_en && !mode[2] && symbols >= holdoff;
  assign load = adv && d_valid && active;

  // ERROR REGISTER
  // Each multiplier has its own copy of the error, because one copy drives too many partial products. The
  // snapshot is held as the sample for the next slot and the one after it, swapped at every step, so that
  // no selection lies in front of the multipliers.
  logic [15:0]              error_re;
  logic [15:0]              error_im;
  logic [1:0]               pending;
  logic                     phase;
  logic                     sample_enable;

  assign error_re = sat16(17'($signed(d[15:0])) - 17'($signed(y_delayed[15:0])));
  assign error_im = sat16(17'($signed(d[31:16])) - 17'($signed(y_delayed[31:16])));
  assign sample_enable = adv & (d_valid | pending[0] | pending[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
      phase <= 1'b0;
    end else if (adv) begin
      phase <= !phase;
      if (load) pending <= 2'b11;
      else pending[phase] <= 1'b0;
    end
  end

  // MULTIPLY REGISTER
  // Four real products per multiplier, because a complex product misses the clock. They are written only
  // with the full flag, which guards every read.
  logic [UNITS-1:0][PW-1:0] rr;                      // error I x sample I
  logic [UNITS-1:0][PW-1:0] ii;                      // error Q x sample Q
  logic [UNITS-1:0][PW-1:0] ri;                      // error Q x sample I
  logic [UNITS-1:0][PW-1:0] ir;                      // error I x sample Q
  logic                     multiply_full;
  logic                     multiply_parity;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int EVEN = 2 * u;
    localparam int ODD = (2 * u + 1 < EQ_TAPS) ? 2 * u + 1 : 2 * u;

    logic [15:0] error_re_q;
    logic [15:0] error_im_q;
    logic [35:0] sample_now;                         // digits of the sample for this slot
    logic [35:0] sample_later;                       // and for the next
    logic        error_clk;
    logic        sample_clk;
    logic        multiply_clk;

    str_clock_gate u_gate_error (.clk(clk), .en(load), .rst_n(rst_n), .scan_en(scan_en), .gclk(error_clk));
    str_clock_gate u_gate_sample (.clk(clk), .en(sample_enable), .rst_n(rst_n), .scan_en(scan_en), .gclk(sample_clk));
    str_clock_gate u_gate_multiply (.clk(clk), .en(adv & pending[phase]), .rst_n(rst_n), .scan_en(scan_en), .gclk(multiply_clk));

    always_ff @(posedge error_clk) begin
      if (!rst_n) begin
        error_re_q <= '0;
        error_im_q <= '0;
      end else begin
        error_re_q <= error_re;
        error_im_q <= error_im;
      end
    end

    always_ff @(posedge sample_clk) begin
      if (!rst_n) begin
        sample_now <= '0;
        sample_later <= '0;
      end else if (load) begin
        sample_now <= digits(phase ? store2_q[EVEN] : store2_q[ODD]);
        sample_later <= digits(phase ? store2_q[ODD] : store2_q[EVEN]);
      end else begin
        sample_now <= sample_later;
        sample_later <= sample_now;
      end
    end

    always_ff @(posedge multiply_clk) begin
      rr[u] <= product(error_re_q, sample_now[17:0]);
      ii[u] <= product(error_im_q, sample_now[35:18]);
      ri[u] <= product(error_im_q, sample_now[17:0]);
      ir[u] <= product(error_re_q, sample_now[35:18]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_full <= 1'b0;
      multiply_parity <= 1'b0;
    end else if (adv) begin
      multiply_full <= pending[phase];
      multiply_parity <= phase;
    end
  end

  // ACCUMULATE
  // Shifts past 29 give the same step as 29 for a 28-bit product, so the shift is limited there. Each
  // component of each multiplier has its own registered copy of the shift and its mask, loaded from the
  // static setting in every cycle, reset included, so these need no reset and are current at the first step.
  // The carry out of the low bits arrives late, so both sums are formed and saturated and the carry picks one.
  logic [UNITS-1:0][AW-1:0] pair_re;
  logic [UNITS-1:0][AW-1:0] pair_im;
  logic [UNITS-1:0]         carry_re;
  logic [UNITS-1:0]         carry_im;
  logic [4:0]               shift_limited;

  assign shift_limited = (lms_shift > 5'd26) ? 5'd26 : lms_shift;

  for (genvar u = 0; u < UNITS; u++) begin : g_step
    logic [4:0]    shift_re;
    logic [4:0]    shift_im;
    logic [XW-1:0] mask_re;
    logic [XW-1:0] mask_im;

    always_ff @(posedge clk) begin
      shift_re <= shift_limited;
      shift_im <= shift_limited;
      mask_re <= ~(~XW'(0) << (5'd3 + shift_limited));
      mask_im <= ~(~XW'(0) << (5'd3 + shift_limited));
    end

    assign pair_re[u] = shifted_pair(rr[u], ii[u], 1'b0, shift_re);
    assign pair_im[u] = shifted_pair(ri[u], ir[u], 1'b1, shift_im);
    assign carry_re[u] = low_carry(rr[u], ii[u], 1'b0, mask_re);
    assign carry_im[u] = low_carry(ri[u], ir[u], 1'b1, mask_im);
  end

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_acc
    logic [23:0] acc_re;
    logic [23:0] acc_im;
    logic [23:0] next_re;
    logic [23:0] next_im;
    logic        acc_clk;

    assign next_re = carry_re[i/2] ? sat24(AW'($signed(acc_re)) + pair_re[i/2] + AW'(1))
                                   : sat24(AW'($signed(acc_re)) + pair_re[i/2]);
    assign next_im = carry_im[i/2] ? sat24(AW'($signed(acc_im)) + pair_im[i/2] + AW'(1))
                                   : sat24(AW'($signed(acc_im)) + pair_im[i/2]);
    assign tap_we[i] = multiply_full && multiply_parity == 1'(i % 2);
    assign tap_wdata[i] = {next_im[23:8], next_re[23:8]};
    assign acc[i] = {acc_im[23:12], acc_re[23:12]};
    assign taps[i] = {acc_im[23:8], acc_re[23:8]};

    str_clock_gate u_gate_acc (.clk(clk), .en(adv & tap_we[i]), .rst_n(rst_n), .scan_en(scan_en), .gclk(acc_clk));

    always_ff @(posedge acc_clk) begin
      if (!rst_n) begin
        acc_re <= {tap_init[i][15:0], 8'h00};
        acc_im <= {tap_init[i][31:16], 8'h00};
      end else begin
        acc_re <= next_re;
        acc_im <= next_im;
      end
    end
  end

endmodule
