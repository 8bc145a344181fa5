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

  // Upper byte of the midpoint (signed) times an on-time component
  function automatic logic [23:0] product_high(input logic [7:0] midpoint_byte, input logic [15:0] on_time);
    logic signed [7:0]  high;
    logic signed [15:0] other;
    high = midpoint_byte;
    other = on_time;
    return 24'(high * other);
  endfunction

  // Lower byte of the midpoint (unsigned) times an on-time component
  function automatic logic [23:0] product_low(input logic [7:0] midpoint_byte, input logic [15:0] on_time);
    logic signed [8:0]  low;
    logic signed [15:0] other;
    low = {1'b0, midpoint_byte};
    other = on_time;
    return 24'(low * other);
  endfunction

  // T1 PRODUCTS
  // The midpoint is multiplied by the previous and the present on-time output apart, so that no
  // difference lies in front of a multiplier, and each product is split at the midpoint's byte boundary,
  // because a whole 16x16 product misses the clock. The product registers have no reset, because they are
  // read only behind the valid flag of their stage.
  logic [31:0]      previous;
  logic [3:0][23:0] high_part;                         // previous I, present I, previous Q, present Q
  logic [3:0][23:0] low_part;                        // the same order
  logic             t1_valid;
  logic             t1_clk;

  str_clock_gate u_gate_t1 (.clk(clk), .en(adv & y_valid), .rst_n(rst_n), .scan_en(scan_en), .gclk(t1_clk));

  always_ff @(posedge t1_clk) begin
    if (!rst_n) previous <= '0;
    else previous <= y_on;
  end

  always_ff @(posedge t1_clk) begin
    high_part[0] <= product_high(y_mid[15:8], previous[15:0]);
    high_part[1] <= product_high(y_mid[15:8], y_on[15:0]);
    high_part[2] <= product_high(y_mid[31:24], previous[31:16]);
    high_part[3] <= product_high(y_mid[31:24], y_on[31:16]);
    low_part[0] <= product_low(y_mid[7:0], previous[15:0]);
    low_part[1] <= product_low(y_mid[7:0], y_on[15:0]);
    low_part[2] <= product_low(y_mid[23:16], previous[31:16]);
    low_part[3] <= product_low(y_mid[23:16], y_on[31:16]);
  end

  // T2 SUM AND SCALE
  // Each midpoint component times a difference of two on-time components fits in 32 bits, so the sum of
  // both fits in 33 bits and the scaled error always fits in 24 bits, which needs no saturation.
  logic signed [33:0] sum;
  logic               t2_clk;

  assign sum = (34'($signed(high_part[0])) - 34'($signed(high_part[1])) + 34'($signed(high_part[2]))
                - 34'($signed(high_part[3]))) * 34'sd256
             + 34'($signed(low_part[0])) - 34'($signed(low_part[1])) + 34'($signed(low_part[2]))
             - 34'($signed(low_part[3]));

  str_clock_gate u_gate_t2 (.clk(clk), .en(adv & t1_valid), .rst_n(rst_n), .scan_en(scan_en), .gclk(t2_clk));

  always_ff @(posedge t2_clk) begin
    if (!rst_n) e_ted <= '0;
    else e_ted <= 24'(sum >>> 10);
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
