// Proportional-integral timing loop filter on the Gardner error and the tap centroid.
module str_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adv,
  input  logic        scan_en,
  input  logic        e_valid,
  input  logic [23:0] e_ted,
  input  logic [31:0] centroid,
  input  logic        loop_en,
  input  logic        centroid_en,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic [4:0]  kc_shift,
  output logic [31:0] loop_v,
  output logic [31:0] loop_i
);

  localparam int XW = 42;                            // scaled error and sums before saturation
  localparam logic signed [XW-1:0] MAX32 = XW'(64'sh7fff_ffff);
  localparam logic signed [XW-1:0] MIN32 = -XW'(64'sh8000_0000);

  function automatic logic [31:0] sat32(input logic signed [XW-1:0] value);
    if (value > MAX32) return 32'h7fff_ffff;
    if (value < MIN32) return 32'h8000_0000;
    return value[31:0];
  endfunction

  // RETURN REGISTER
  logic [23:0] e_ret;
  logic        e_ret_valid;
  logic        return_clk;

  str_clock_gate u_gate_return (.clk(clk), .en(adv & e_valid), .rst_n(rst_n), .scan_en(scan_en), .gclk(return_clk));

  always_ff @(posedge return_clk) begin
    if (!rst_n) e_ret <= '0;
    else e_ret <= e_ted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) e_ret_valid <= 1'b0;
    else if (adv) e_ret_valid <= e_valid;
  end

  // ERROR
  logic signed [32:0]   centroid_term;
  logic signed [33:0]   difference;
  logic signed [23:0]   error;
  logic signed [XW-1:0] integral_step;
  logic signed [XW-1:0] proportional_step;

  assign centroid_term = centroid_en ? 33'($signed(centroid)) >>> kc_shift : 33'sd0;
  assign difference = 34'($signed(e_ret)) - 34'(centroid_term);

  always_comb begin
    if (difference > 34'sd8388607) error = 24'sh7fffff;
    else if (difference < -34'sd8388608) error = -24'sd8388608;
    else error = difference[23:0];
  end

  assign integral_step = $signed({{(XW-40){error[23]}}, error, 16'h0000}) >>> ki_shift;
  assign proportional_step = $signed({{(XW-40){error[23]}}, error, 16'h0000}) >>> kp_shift;

  // INTEGRATOR AND OUTPUT
  // The output is formed beside the integrator from the same sum, and from the two saturated cases, so that
  // the second saturation does not wait for the first.
  logic signed [XW-1:0] integral_sum;
  logic signed [XW-1:0] output_sum;
  logic signed [XW-1:0] output_high;
  logic signed [XW-1:0] output_low;
  logic [31:0]          integral_next;
  logic [31:0]          output_next;
  logic                 filter_clk;

  assign integral_sum = XW'($signed(loop_i)) + integral_step;
  assign output_sum = XW'($signed(loop_i)) + integral_step + proportional_step;
  assign output_high = MAX32 + proportional_step;
  assign output_low = MIN32 + proportional_step;
  assign integral_next = sat32(integral_sum);

  always_comb begin
    if (integral_sum > MAX32) output_next = sat32(output_high);
    else if (integral_sum < MIN32) output_next = sat32(output_low);
    else output_next = sat32(output_sum);
  end

  str_clock_gate u_gate_filter (.clk(clk), .en(adv & e_ret_valid & loop_en), .rst_n(rst_n), .scan_en(scan_en), .gclk(filter_clk));

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      loop_i <= '0;
      loop_v <= '0;
    end else begin
      loop_i <= integral_next;
      loop_v <= output_next;
    end
  end

endmodule
