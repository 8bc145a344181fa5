// T/2-spaced complex equalizer giving the on-time and midpoint outputs from two copies of the taps.
module str_equalizer #(
  parameter int EQ_TAPS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      adv,
  input  logic                      scan_en,
  input  logic                      sym_valid,
  input  logic [23:0]               mid,
  input  logic [23:0]               on,
  input  logic [1:0][35:0]          mid_digits,    // radix-4 digits, on-time array first
  input  logic [1:0][35:0]          on_digits,
  input  logic [EQ_TAPS-1:0][31:0]  tap_init,
  input  logic [EQ_TAPS-1:0]        tap_we,
  input  logic [EQ_TAPS-1:0][31:0]  tap_wdata,
  output logic                      y_valid,
  output logic [31:0]               y_on,
  output logic [31:0]               y_mid,
  output logic [EQ_TAPS-1:0][23:0]  snap
);

  localparam int PW = 28;                            // real product
  localparam int SW = 32;                            // carry-save sum component
  localparam int OPS = 2 * EQ_TAPS + 1;              // products and the rounding constant

  // One 16x12 real product per register, because two of them and their sum miss the clock. The sample
  // arrives as six radix-4 digits {two, one, negative}, so each partial product is the tap, twice the tap or
  // 0, inverted for a negative digit, with the digit's negative flag added at its lowest bit.
  function automatic logic [PW-1:0] product(input logic [15:0] tap, input logic [17:0] digit);
    logic [5:0][PW-1:0] partial;
    logic [PW-1:0]      negatives;
    logic [17:0]        magnitude;
    negatives = '0;
    for (int k = 0; k < 6; k++) begin
      magnitude = digit[3*k+1] ? {{2{tap[15]}}, tap} : (digit[3*k+2] ? {tap[15], tap, 1'b0} : 18'd0);
      if (digit[3*k]) magnitude = ~magnitude;
      partial[k] = PW'($signed(magnitude)) << (2 * k);
      negatives[2*k] = digit[3*k];
    end
    return partial[0] + partial[1] + partial[2] + partial[3] + partial[4] + partial[5] + negatives;
  endfunction

  function automatic logic [SW-1:0] extend(input logic [PW-1:0] value);
    return {{(SW-PW){value[PW-1]}}, value};
  endfunction

  // Reduces the operands to three vectors with layers of 3:2 compressors, so only the final add in the next
  // stage propagates a carry. The last layer is left to that stage, which has time for it, because six
  // layers of compressors miss the clock here. The compressors are written bit by bit to keep synthesis from
  // merging them into one adder.
  function automatic logic [3*SW-1:0] compress(input logic [OPS-1:0][SW-1:0] operand);
    logic [OPS-1:0][SW-1:0] row;
    logic [OPS-1:0][SW-1:0] next;
    logic [SW-2:0]          majority;
    int                     rows;
    int                     kept;
    row = operand;
    rows = OPS;
    for (int level = 0; level < OPS; level++) begin
      if (rows > 3) begin
        next = '0;
        kept = 0;
        for (int k = 0; k + 2 < OPS; k += 3) begin
          if (k + 2 < rows) begin
            majority = (row[k][SW-2:0] & row[k+1][SW-2:0]) | (row[k][SW-2:0] & row[k+2][SW-2:0])
                     | (row[k+1][SW-2:0] & row[k+2][SW-2:0]);
            next[kept] = row[k] ^ row[k+1] ^ row[k+2];
            next[kept+1] = {majority, 1'b0};
            kept = kept + 2;
          end
        end
        for (int k = 0; k < OPS; k++) begin
          if (k >= rows - rows % 3 && k < rows) begin
            next[kept] = row[k];
            kept = kept + 1;
          end
        end
        row = next;
        rows = kept;
      end
    end
    return {row[2], row[1], row[0]};
  endfunction

  // Real part: the products of the imaginary parts are subtracted as their complements plus one each.
  function automatic logic [3*SW-1:0] sum_re(input logic [EQ_TAPS-1:0][PW-1:0] re_re,
                                             input logic [EQ_TAPS-1:0][PW-1:0] im_im);
    logic [OPS-1:0][SW-1:0] operand;
    for (int i = 0; i < EQ_TAPS; i++) begin
      operand[2*i] = extend(re_re[i]);
      operand[2*i+1] = ~extend(im_im[i]);
    end
    operand[OPS-1] = SW'(1024 + EQ_TAPS);
    return compress(operand);
  endfunction

  function automatic logic [3*SW-1:0] sum_im(input logic [EQ_TAPS-1:0][PW-1:0] re_im,
                                             input logic [EQ_TAPS-1:0][PW-1:0] im_re);
    logic [OPS-1:0][SW-1:0] operand;
    for (int i = 0; i < EQ_TAPS; i++) begin
      operand[2*i] = extend(re_im[i]);
      operand[2*i+1] = extend(im_re[i]);
    end
    operand[OPS-1] = SW'(1024);
    return compress(operand);
  endfunction

  // Last compressor layer, final add, round and saturate of one component
  function automatic logic [15:0] finish(input logic [3*SW-1:0] vectors);
    logic signed [SW-1:0] total;
    logic signed [SW-12:0] scaled;
    total = vectors[SW-1:0] + vectors[2*SW-1:SW] + vectors[3*SW-1:2*SW];
    scaled = (SW-11)'(total >>> 11);
    if (scaled > 21'sd32767) return 16'h7fff;
    if (scaled < -21'sd32768) return 16'h8000;
    return scaled[15:0];
  endfunction

  logic step_in;
  logic step_e2;
  logic step_e3;

  assign step_in = adv & sym_valid;

  // TAP COPIES
  logic [EQ_TAPS-1:0][31:0] tap_on;
  logic [EQ_TAPS-1:0][31:0] tap_mid;

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_tap
    logic [31:0] tap_on_q;
    logic [31:0] tap_mid_q;
    logic        tap_clk_on;
    logic        tap_clk_mid;

    str_clock_gate u_gate_tap_on (.clk(clk), .en(adv & tap_we[i]), .rst_n(rst_n), .scan_en(scan_en), .gclk(tap_clk_on));
    str_clock_gate u_gate_tap_mid (.clk(clk), .en(adv & tap_we[i]), .rst_n(rst_n), .scan_en(scan_en), .gclk(tap_clk_mid));

    always_ff @(posedge tap_clk_on) begin
      if (!rst_n) tap_on_q <= tap_init[i];
      else tap_on_q <= tap_wdata[i];
    end

    always_ff @(posedge tap_clk_mid) begin
      if (!rst_n) tap_mid_q <= tap_init[i];
      else tap_mid_q <= tap_wdata[i];
    end

    assign tap_on[i] = tap_on_q;
    assign tap_mid[i] = tap_mid_q;
  end

  // DELAY LINES
  // The samples travel once, for the snapshot. Their digits travel in a copy for each multiplier array, to
  // halve the load on them.
  logic [EQ_TAPS-1:0][23:0] line_q;
  logic [EQ_TAPS-3:0][35:0] line_on_q;
  logic [EQ_TAPS-2:0][35:0] line_mid_q;
  logic [EQ_TAPS-1:0][23:0] line_next;
  logic [EQ_TAPS-1:0][35:0] line_on_next;
  logic [EQ_TAPS:0][35:0]   line_mid_next;
  logic                     line_clk;
  logic                     line_clk_on;
  logic                     line_clk_mid;

  assign line_next[0] = on;
  assign line_next[1] = mid;
  assign line_on_next[0] = on_digits[0];
  assign line_on_next[1] = mid_digits[0];
  assign line_mid_next[0] = on_digits[1];
  assign line_mid_next[1] = mid_digits[1];
  for (genvar i = 2; i < EQ_TAPS; i++) begin : g_line
    assign line_next[i] = line_q[i-2];
    assign line_on_next[i] = line_on_q[i-2];
  end
  for (genvar i = 2; i <= EQ_TAPS; i++) begin : g_line_mid
    assign line_mid_next[i] = line_mid_q[i-2];
  end

  str_clock_gate u_gate_line (.clk(clk), .en(step_in), .rst_n(rst_n), .scan_en(scan_en), .gclk(line_clk));
  str_clock_gate u_gate_line_on (.clk(clk), .en(step_in), .rst_n(rst_n), .scan_en(scan_en), .gclk(line_clk_on));
  str_clock_gate u_gate_line_mid (.clk(clk), .en(step_in), .rst_n(rst_n), .scan_en(scan_en), .gclk(line_clk_mid));

  always_ff @(posedge line_clk) begin
    if (!rst_n) line_q <= '0;
    else line_q <= line_next;
  end

  always_ff @(posedge line_clk_on) begin
    if (!rst_n) line_on_q <= '0;
    else line_on_q <= line_on_next[EQ_TAPS-3:0];
  end

  always_ff @(posedge line_clk_mid) begin
    if (!rst_n) line_mid_q <= '0;
    else line_mid_q <= line_mid_next[EQ_TAPS-2:0];
  end

  // E1 PRODUCTS
  // The product and carry-save registers have no reset, because each is written at the step that sets the
  // valid flag of its stage and is read only behind that flag.
  logic [EQ_TAPS-1:0][PW-1:0] on_rr_q;               // tap I x sample I
  logic [EQ_TAPS-1:0][PW-1:0] on_ii_q;               // tap Q x sample Q
  logic [EQ_TAPS-1:0][PW-1:0] on_ri_q;               // tap I x sample Q
  logic [EQ_TAPS-1:0][PW-1:0] on_ir_q;               // tap Q x sample I
  logic [EQ_TAPS-1:0][PW-1:0] mid_rr_q;
  logic [EQ_TAPS-1:0][PW-1:0] mid_ii_q;
  logic [EQ_TAPS-1:0][PW-1:0] mid_ri_q;
  logic [EQ_TAPS-1:0][PW-1:0] mid_ir_q;
  logic                       e1_clk_on;
  logic                       e1_clk_mid;
  logic                       e1_valid;

  str_clock_gate u_gate_e1_on (.clk(clk), .en(step_in), .rst_n(rst_n), .scan_en(scan_en), .gclk(e1_clk_on));
  str_clock_gate u_gate_e1_mid (.clk(clk), .en(step_in), .rst_n(rst_n), .scan_en(scan_en), .gclk(e1_clk_mid));

  always_ff @(posedge e1_clk_on) begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      on_rr_q[i] <= product(tap_on[i][15:0], line_on_next[i][17:0]);
      on_ii_q[i] <= product(tap_on[i][31:16], line_on_next[i][35:18]);
      on_ri_q[i] <= product(tap_on[i][15:0], line_on_next[i][35:18]);
      on_ir_q[i] <= product(tap_on[i][31:16], line_on_next[i][17:0]);
    end
  end

  always_ff @(posedge e1_clk_mid) begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      mid_rr_q[i] <= product(tap_mid[i][15:0], line_mid_next[i+1][17:0]);
      mid_ii_q[i] <= product(tap_mid[i][31:16], line_mid_next[i+1][35:18]);
      mid_ri_q[i] <= product(tap_mid[i][15:0], line_mid_next[i+1][35:18]);
      mid_ir_q[i] <= product(tap_mid[i][31:16], line_mid_next[i+1][17:0]);
    end
  end

  // E2 CARRY-SAVE SUMS
  logic [3*SW-1:0]          on_re_cs_q;
  logic [3*SW-1:0]          on_im_cs_q;
  logic [3*SW-1:0]          mid_re_cs_q;
  logic [3*SW-1:0]          mid_im_cs_q;
  logic [EQ_TAPS-1:0][23:0] snap_e2_q;
  logic                     e2_clk_on;
  logic                     e2_clk_mid;
  logic                     e2_clk_snap;
  logic                     e2_valid;

  assign step_e2 = adv & e1_valid;

  str_clock_gate u_gate_e2_on (.clk(clk), .en(step_e2), .rst_n(rst_n), .scan_en(scan_en), .gclk(e2_clk_on));
  str_clock_gate u_gate_e2_mid (.clk(clk), .en(step_e2), .rst_n(rst_n), .scan_en(scan_en), .gclk(e2_clk_mid));
  str_clock_gate u_gate_e2_snap (.clk(clk), .en(step_e2), .rst_n(rst_n), .scan_en(scan_en), .gclk(e2_clk_snap));

  always_ff @(posedge e2_clk_on) begin
    on_re_cs_q <= sum_re(on_rr_q, on_ii_q);
    on_im_cs_q <= sum_im(on_ri_q, on_ir_q);
  end

  always_ff @(posedge e2_clk_mid) begin
    mid_re_cs_q <= sum_re(mid_rr_q, mid_ii_q);
    mid_im_cs_q <= sum_im(mid_ri_q, mid_ir_q);
  end

  // The delay line still holds the snapshot of this symbol here.
  always_ff @(posedge e2_clk_snap) begin
    snap_e2_q <= line_q;
  end

  // E3 FINAL ADD
  logic e3_clk_on;
  logic e3_clk_mid;
  logic e3_clk_snap;

  assign step_e3 = adv & e2_valid;

  str_clock_gate u_gate_e3_on (.clk(clk), .en(step_e3), .rst_n(rst_n), .scan_en(scan_en), .gclk(e3_clk_on));
  str_clock_gate u_gate_e3_mid (.clk(clk), .en(step_e3), .rst_n(rst_n), .scan_en(scan_en), .gclk(e3_clk_mid));
  str_clock_gate u_gate_e3_snap (.clk(clk), .en(step_e3), .rst_n(rst_n), .scan_en(scan_en), .gclk(e3_clk_snap));

  always_ff @(posedge e3_clk_on) begin
    if (!rst_n) begin
      y_on <= '0;
    end else begin
      y_on[15:0] <= finish(on_re_cs_q);
      y_on[31:16] <= finish(on_im_cs_q);
    end
  end

  always_ff @(posedge e3_clk_mid) begin
    if (!rst_n) begin
      y_mid <= '0;
    end else begin
      y_mid[15:0] <= finish(mid_re_cs_q);
      y_mid[31:16] <= finish(mid_im_cs_q);
    end
  end

  always_ff @(posedge e3_clk_snap) begin
    if (!rst_n) snap <= '0;
    else snap <= snap_e2_q;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      y_valid  <= 1'b0;
    end else if (adv) begin
      e1_valid <= sym_valid;
      e2_valid <= e1_valid;
      y_valid  <= e2_valid;
    end
  end

endmodule
