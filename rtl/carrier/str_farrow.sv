// Piecewise-parabolic Farrow interpolator (alpha = 0.5) for one sample interval.
module str_farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adv,
  input  logic        scan_en,
  input  logic        strobe,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] mu,            // interpolation uses mu[15:4]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0] x_m1,
  input  logic [23:0] x_0,
  input  logic [23:0] x_1,
  input  logic [23:0] x_2,
  output logic        r_valid,
  output logic [23:0] r
);

  // VALID PIPELINE
  logic [2:0] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      r_valid     <= 1'b0;
    end else if (adv) begin
      valid_stage <= {valid_stage[1:0], strobe};
      r_valid     <= valid_stage[2];
    end
  end

  // STAGE CLOCKS
  // Each stage loads only at a step that carries a strobe into it.
  logic [3:0] stage_clk;

  str_clock_gate u_gate_stage1 (.clk(clk), .en(adv & strobe), .rst_n(rst_n), .scan_en(scan_en), .gclk(stage_clk[0]));
  str_clock_gate u_gate_stage2 (.clk(clk), .en(adv & valid_stage[0]), .rst_n(rst_n), .scan_en(scan_en), .gclk(stage_clk[1]));
  str_clock_gate u_gate_stage3 (.clk(clk), .en(adv & valid_stage[1]), .rst_n(rst_n), .scan_en(scan_en), .gclk(stage_clk[2]));
  str_clock_gate u_gate_stage4 (.clk(clk), .en(adv & valid_stage[2]), .rst_n(rst_n), .scan_en(scan_en), .gclk(stage_clk[3]));

  // I AND Q COMPONENTS
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [11:0] sample_m1;
    logic signed [11:0] sample_0;
    logic signed [11:0] sample_1;
    logic signed [11:0] sample_2;

    assign sample_m1 = x_m1[12*part +: 12];
    assign sample_0  = x_0[12*part +: 12];
    assign sample_1  = x_1[12*part +: 12];
    assign sample_2  = x_2[12*part +: 12];

    // Each component keeps its own copy of the fraction to halve the fanout into its multipliers
    logic [11:0] fraction_stage1;
    logic [11:0] fraction_stage2;

    always_ff @(posedge stage_clk[0]) begin
      if (!rst_n) begin
        fraction_stage1 <= '0;
      end else begin
        fraction_stage1 <= mu[15:4];
      end
    end

    always_ff @(posedge stage_clk[1]) begin
      if (!rst_n) begin
        fraction_stage2 <= '0;
      end else begin
        fraction_stage2 <= fraction_stage1;
      end
    end

    // Stage 1: coefficient sums
    logic signed [13:0] s2_next;
    logic signed [14:0] s1_next;

    assign s2_next = 14'(sample_m1) - 14'(sample_0) - 14'(sample_1) + 14'(sample_2);
    assign s1_next = 15'(sample_1) * 15'sd3 - 15'(sample_m1) - 15'(sample_0) - 15'(sample_2);

    logic signed [13:0] s2;
    logic signed [14:0] s1;
    logic signed [11:0] center_stage1;

    always_ff @(posedge stage_clk[0]) begin
      if (!rst_n) begin
        s2            <= '0;
        s1            <= '0;
        center_stage1 <= '0;
      end else begin
        s2            <= s2_next;
        s1            <= s1_next;
        center_stage1 <= sample_0;
      end
    end

    // Stage 2: a + s1, with s1 merged into the product below the shift
    logic signed [12:0] fraction_signed1;
    logic signed [27:0] inner_product;
    logic signed [15:0] inner_next;

    assign fraction_signed1 = $signed({1'b0, fraction_stage1});
    assign inner_product    = 28'(s2) * 28'(fraction_signed1) + (28'(s1) <<< 12);
    assign inner_next       = 16'(inner_product >>> 12);

    logic signed [15:0] inner;
    logic signed [11:0] center_stage2;

    always_ff @(posedge stage_clk[1]) begin
      if (!rst_n) begin
        inner         <= '0;
        center_stage2 <= '0;
      end else begin
        inner         <= inner_next;
        center_stage2 <= center_stage1;
      end
    end

    // Stage 3: c
    logic signed [12:0] fraction_signed2;
    logic signed [28:0] outer_product;
    logic signed [15:0] outer_next;

    assign fraction_signed2 = $signed({1'b0, fraction_stage2});
    assign outer_product    = 29'(inner) * 29'(fraction_signed2);
    assign outer_next       = 16'(outer_product >>> 12);

    logic signed [15:0] outer;
    logic signed [11:0] center_stage3;

    always_ff @(posedge stage_clk[2]) begin
      if (!rst_n) begin
        outer         <= '0;
        center_stage3 <= '0;
      end else begin
        outer         <= outer_next;
        center_stage3 <= center_stage2;
      end
    end

    // Stage 4: rounding add and saturation
    logic signed [16:0] half_outer;
    logic signed [16:0] result_wide;
    logic signed [11:0] result_next;

    assign half_outer  = (17'(outer) + 17'sd1) >>> 1;
    assign result_wide = 17'(center_stage3) + half_outer;
    assign result_next = (result_wide > 17'sd2047) ? 12'sd2047 :
                         (result_wide < -17'sd2048) ? -12'sd2048 : 12'(result_wide);

    logic signed [11:0] result;

    always_ff @(posedge stage_clk[3]) begin
      if (!rst_n) begin
        result <= '0;
      end else begin
        result <= result_next;
      end
    end

    assign r[12*part +: 12] = result;
  end

endmodule
