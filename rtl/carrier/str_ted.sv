// Gardner timing error detector on the on-time and midpoint equalizer outputs.
module str_ted (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adv,
  input  logic        scan_en,
  input  logic        y_valid,
  input  logic [31:0] y_on,
  input  logic [31:0] y_mid,
  output logic        e_valid,
  output logic [23:0] e_ted
);

  localparam logic signed [33:0] E_MAX = 34'sd8388607;
  localparam logic signed [33:0] E_MIN = -34'sd8388608;

  function automatic logic [31:0] product(input logic [15:0] a, input logic [15:0] b);
    logic signed [15:0] a_part;
    logic signed [15:0] b_part;
    a_part = a;
    b_part = b;
    return 32'(a_part * b_part);
  endfunction

  // T1 PRODUCTS
  // The midpoint is multiplied by the previous and the present on-time output apart, so that no
  // difference lies in front of a multiplier. The product registers have no reset, because they are read
  // only behind the valid flag of their stage.
  logic [31:0] previous;
  logic [31:0] mid_prev_re;                          // midpoint I x previous I
  logic [31:0] mid_now_re;                           // midpoint I x present I
  logic [31:0] mid_prev_im;
  logic [31:0] mid_now_im;
  logic        t1_valid;
  logic        t1_clk;

  str_clock_gate u_gate_t1 (.clk(clk), .en(adv & y_valid), .rst_n(rst_n), .scan_en(scan_en), .gclk(t1_clk));

  always_ff @(posedge t1_clk) begin
    if (!rst_n) previous <= '0;
    else previous <= y_on;
  end

  always_ff @(posedge t1_clk) begin
    mid_prev_re <= product(y_mid[15:0], previous[15:0]);
    mid_now_re <= product(y_mid[15:0], y_on[15:0]);
    mid_prev_im <= product(y_mid[31:16], previous[31:16]);
    mid_now_im <= product(y_mid[31:16], y_on[31:16]);
  end

  // T2 SUM, SCALE AND SATURATE
  logic signed [33:0] sum;
  logic signed [33:0] scaled;
  logic               t2_clk;

  assign sum = 34'($signed(mid_prev_re)) - 34'($signed(mid_now_re)) + 34'($signed(mid_prev_im))
             - 34'($signed(mid_now_im));
  assign scaled = sum >>> 10;

  str_clock_gate u_gate_t2 (.clk(clk), .en(adv & t1_valid), .rst_n(rst_n), .scan_en(scan_en), .gclk(t2_clk));

  always_ff @(posedge t2_clk) begin
    if (!rst_n) e_ted <= '0;
    else if (scaled > E_MAX) e_ted <= 24'h7fffff;
    else if (scaled < E_MIN) e_ted <= 24'h800000;
    else e_ted <= scaled[23:0];
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      e_valid <= 1'b0;
    end else if (adv) begin
      t1_valid <= y_valid;
      e_valid <= t1_valid;
    end
  end

endmodule
