// Hard decisions on the ring and angle of the equalized symbol for QPSK, 8PSK, 16APSK and 32APSK.
module str_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adv,
  input  logic        scan_en,
  input  logic        y_valid,
  input  logic [31:0] y_on,
  input  logic [2:0]  mode,
  input  logic [15:0] radius1,
  input  logic [15:0] radius2,
  input  logic [15:0] radius3,
  input  logic [15:0] thresh12,
  input  logic [15:0] thresh23,
  output logic        d_valid,
  output logic [31:0] d,
  output logic [31:0] y_delayed
);

  // Tangents of the decision boundaries, 16 fractional bits
  localparam logic [15:0] T22 = 16'd27146;
  localparam logic [15:0] T30 = 16'd37837;
  localparam logic [15:0] T11 = 16'd13036;
  localparam logic [15:0] T34 = 16'd43790;

  // Point coordinates, 15 fractional bits
  localparam logic [15:0] C45 = 16'd23170;
  localparam logic [15:0] C15 = 16'd31651;
  localparam logic [15:0] S15 = 16'd8481;
  localparam logic [15:0] C22 = 16'd30274;
  localparam logic [15:0] S22 = 16'd12540;

  function automatic logic [15:0] scale(input logic [15:0] radius, input logic [15:0] coordinate);
    return 16'((32'(radius) * 32'(coordinate)) >> 15);
  endfunction

  // (|a| << 16) < |b| * T, with each magnitude taken as its ones' complement plus the sign, so that the
  // compare is one sum without an adder in front of the product. The result is the sign of
  // |a| * 2^16 - |b| * T.
  function automatic logic below(input logic [15:0] a, input logic [15:0] b, input logic [15:0] tangent);
    logic [15:0]        a_folded;
    logic [15:0]        b_folded;
    logic signed [34:0] difference;
    a_folded = a ^ {16{a[15]}};
    b_folded = b ^ {16{b[15]}};
    difference = 35'({a_folded, 16'h0000}) + (a[15] ? 35'sd65536 : 35'sd0)
               - 35'(b_folded) * 35'(tangent) - (b[15] ? 35'(tangent) : 35'sd0);
    return difference < 0;
  endfunction

  function automatic logic [15:0] signed_coordinate(input logic negative, input logic [15:0] magnitude);
    return negative ? 16'(-magnitude) : magnitude;
  endfunction

  // POINT COORDINATES
  // The scaled radii are registered from the static settings in every cycle, reset included, so they need
  // no reset and are current at the first step.
  logic [15:0] ring1_c45;
  logic [15:0] ring2_c15;
  logic [15:0] ring2_s15;
  logic [15:0] ring2_c45;
  logic [15:0] ring3_c22;
  logic [15:0] ring3_s22;
  logic [15:0] ring3_c45;

  always_ff @(posedge clk) begin
    ring1_c45 <= scale(radius1, C45);
    ring2_c15 <= scale(radius2, C15);
    ring2_s15 <= scale(radius2, S15);
    ring2_c45 <= scale(radius2, C45);
    ring3_c22 <= scale(radius3, C22);
    ring3_s22 <= scale(radius3, S22);
    ring3_c45 <= scale(radius3, C45);
  end

  // S1 POWER AND ANGLE
  // The stage registers have no reset, because each is read only behind the valid flag of its stage.
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic [30:0]        square_re;
  logic [30:0]        square_im;
  logic [7:0]         angle;
  logic [1:0]         negative;
  logic [31:0]        y_s1;
  logic               s1_valid;
  logic               s1_clk;

  assign y_re = y_on[15:0];
  assign y_im = y_on[31:16];

  str_clock_gate u_gate_s1 (.clk(clk), .en(adv & y_valid), .rst_n(rst_n), .scan_en(scan_en), .gclk(s1_clk));

  always_ff @(posedge s1_clk) begin
    square_re <= 31'(y_re * y_re);
    square_im <= 31'(y_im * y_im);
    angle[0] <= below(y_im, y_re, T22);
    angle[1] <= below(y_re, y_im, T22);
    angle[2] <= below(y_im, y_re, T30);
    angle[3] <= below(y_re, y_im, T30);
    angle[4] <= below(y_im, y_re, T11);
    angle[5] <= below(y_im, y_re, T34);
    angle[6] <= below(y_re, y_im, T11);
    angle[7] <= below(y_re, y_im, T34);
    negative <= {y_im[15], y_re[15]};
    y_s1 <= y_on;
  end

  // S2 RING AND POINT
  // Each ring's point is chosen and signed beside the power compares, and the ring picks one at the end.
  logic [31:0] power;
  logic        inside12;
  logic        inside23;
  logic [15:0] set_a_re;
  logic [15:0] set_a_im;
  logic [15:0] ring1_re;
  logic [15:0] ring1_im;
  logic [15:0] ring2_re;
  logic [15:0] ring2_im;
  logic [15:0] ring3_re;
  logic [15:0] ring3_im;
  logic [31:0] point1;
  logic [31:0] point2;
  logic [31:0] point3;
  logic [31:0] decision;
  logic        s2_clk;

  assign power = 32'(square_re) + 32'(square_im);
  assign inside12 = power < {thresh12, 16'h0000};
  assign inside23 = power < {thresh23, 16'h0000};

  assign set_a_re = ring1_c45;
  assign set_a_im = ring1_c45;

  always_comb begin
    ring1_re = set_a_re;
    ring1_im = set_a_im;
    if (mode == 3'd1) begin
      if (angle[0]) begin
        ring1_re = radius1;
        ring1_im = '0;
      end else if (angle[1]) begin
        ring1_re = '0;
        ring1_im = radius1;
      end
    end
  end

  always_comb begin
    ring2_re = ring2_c45;
    ring2_im = ring2_c45;
    if (angle[2]) begin
      ring2_re = ring2_c15;
      ring2_im = ring2_s15;
    end else if (angle[3]) begin
      ring2_re = ring2_s15;
      ring2_im = ring2_c15;
    end
  end

  always_comb begin
    ring3_re = ring3_c45;
    ring3_im = ring3_c45;
    if (angle[4]) begin
      ring3_re = radius3;
      ring3_im = '0;
    end else if (angle[5]) begin
      ring3_re = ring3_c22;
      ring3_im = ring3_s22;
    end else if (angle[6]) begin
      ring3_re = '0;
      ring3_im = radius3;
    end else if (angle[7]) begin
      ring3_re = ring3_s22;
      ring3_im = ring3_c22;
    end
  end

  assign point1 = {signed_coordinate(negative[1], ring1_im), signed_coordinate(negative[0], ring1_re)};
  assign point2 = {signed_coordinate(negative[1], ring2_im), signed_coordinate(negative[0], ring2_re)};
  assign point3 = {signed_coordinate(negative[1], ring3_im), signed_coordinate(negative[0], ring3_re)};

  always_comb begin
    case (mode)
      3'd0, 3'd1: decision = point1;
      3'd2: decision = inside12 ? point1 : point2;
      3'd3: decision = inside12 ? point1 : (inside23 ? point2 : point3);
      default: decision = '0;
    endcase
  end

  str_clock_gate u_gate_s2 (.clk(clk), .en(adv & s1_valid), .rst_n(rst_n), .scan_en(scan_en), .gclk(s2_clk));

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      d <= '0;
      y_delayed <= '0;
    end else begin
      d <= decision;
      y_delayed <= y_s1;
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      d_valid <= 1'b0;
    end else if (adv) begin
      s1_valid <= y_valid;
      d_valid <= s1_valid;
    end
  end

endmodule
