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

  localparam int XW = 42;                            // sums of scaled errors, taken modulo 2^XW
  localparam logic signed [XW-1:0] MAX32 = XW'(64'sh7fff_ffff);
  localparam logic signed [XW-1:0] MIN32 = -XW'(64'sh8000_0000);
  localparam logic signed [XW-1:0] ERROR_HIGH = XW'(64'sh7f_ffff_0000);
  localparam logic signed [XW-1:0] ERROR_LOW = -XW'(64'sh80_0000_0000);

  function automatic logic [31:0] sat32(input logic signed [XW-1:0] value);
    if (value > MAX32) return 32'h7fff_ffff;
    if (value < MIN32) return 32'h8000_0000;
    return value[31:0];
  endfunction

  // Both steps have the sign of the error, so a saturated integrator never changes the saturated output,
  // and the output is the saturated sum of the integrator and both steps.
  function automatic logic [63:0] filter_case(input logic signed [XW-1:0] integral_sum,
                                              input logic signed [XW-1:0] output_sum);
    return {sat32(output_sum), sat32(integral_sum)};
  endfunction

  // GAIN CONTROLS
  // Each gain k scales the error e - c as floor((e - c) * 2^(16 - k)). That is split exactly into
  // floor(e * 2^(16 - k)) + ~floor(c * 2^(16 - k)) + r, where r is 1 for k up to 16 and otherwise the carry
  // out of the low k - 16 bits, so that the shifted centroid term is summed without a subtraction in front
  // of it. The controls and the saturated steps are registered from the static settings in every cycle,
  // reset included, so they need no reset and are current at the first step.
  logic [4:0]           shift_c;
  logic                 centroid_on;
  logic [4:0]           shift_e_i;
  logic [4:0]           shift_e_p;
  logic [5:0]           shift_i;
  logic [5:0]           shift_p;
  logic [15:0]          clear_i;
  logic [15:0]          clear_p;
  logic [14:0]          carry_mask_i;
  logic [14:0]          carry_mask_p;
  logic signed [XW-1:0] high_i;
  logic signed [XW-1:0] low_i;
  logic signed [XW-1:0] high_both;
  logic signed [XW-1:0] low_both;

  function automatic logic [5:0] combined_shift(input logic [4:0] gain);
    logic [5:0] total;
    total = 6'(kc_shift) + 6'(gain);
    return (total > 6'd47) ? 6'd47 : total;
  endfunction

  function automatic logic [15:0] clear_mask(input logic [4:0] gain);
    return (gain <= 5'd16) ? ~(16'hffff << (5'd16 - gain)) : 16'h0000;
  endfunction

  function automatic logic [14:0] carry_mask(input logic [4:0] gain);
    return (gain > 5'd16) ? ~(15'h7fff << (gain - 5'd16)) : 15'h0000;
  endfunction

  always_ff @(posedge clk) begin
    shift_c <= kc_shift;
    centroid_on <= centroid_en;
    shift_e_i <= ki_shift;
    shift_e_p <= kp_shift;
    shift_i <= combined_shift(ki_shift);
    shift_p <= combined_shift(kp_shift);
    clear_i <= clear_mask(ki_shift);
    clear_p <= clear_mask(kp_shift);
    carry_mask_i <= carry_mask(ki_shift);
    carry_mask_p <= carry_mask(kp_shift);
    high_i <= ERROR_HIGH >>> ki_shift;
    low_i <= ERROR_LOW >>> ki_shift;
    high_both <= (ERROR_HIGH >>> ki_shift) + (ERROR_HIGH >>> kp_shift);
    low_both <= (ERROR_LOW >>> ki_shift) + (ERROR_LOW >>> kp_shift);
  end

  // RETURN REGISTER
  // The return stage keeps the error scaled by the integral gain and by both gains summed, its low bits for
  // the carries, and the saturation flags of the error less the centroid term, which the centroid as it
  // stands at this step gives, since the filter takes it one step late. These have no reset, because they
  // are read only behind the valid flag of the return register.
  logic signed [31:0]   centroid_used;
  logic signed [31:0]   centroid_term;
  logic signed [33:0]   difference;
  logic                 e_ret_valid;
  logic signed [XW-1:0] error_i;
  logic signed [XW-1:0] error_both;
  logic [14:0]          error_low_i;
  logic [14:0]          error_low_p;
  logic                 error_high;
  logic                 error_low;
  logic signed [XW-1:0] error_wide;
  logic                 return_clk;

  assign centroid_used = centroid_on ? $signed(centroid) : 32'sd0;
  assign centroid_term = centroid_used >>> shift_c;
  assign difference = 34'($signed(e_ted)) - 34'(centroid_term);
  assign error_wide = XW'($signed({e_ted, 16'h0000}));

  str_clock_gate u_gate_return (.clk(clk), .en(adv & e_valid), .rst_n(rst_n), .scan_en(scan_en), .gclk(return_clk));

  always_ff @(posedge return_clk) begin
    error_i <= error_wide >>> shift_e_i;
    error_both <= (error_wide >>> shift_e_i) + (error_wide >>> shift_e_p);
    error_low_i <= e_ted[14:0] & carry_mask_i;
    error_low_p <= e_ted[14:0] & carry_mask_p;
    error_high <= difference > 34'sd8388607;
    error_low <= difference < -34'sd8388608;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) e_ret_valid <= 1'b0;
    else if (adv) e_ret_valid <= e_valid;
  end

  // DELAYED CENTROID TERMS
  // The filter takes the centroid as it stood one step earlier, so its shifted forms are registered from
  // the centroid at every step: the complemented terms of the integral gain and of both gains summed, and
  // the plain term's low bits for the carries. They have no reset, because the clock gate opens during reset
  // and every step writes them before the return register can be valid.
  logic signed [47:0]   centroid_wide;
  logic [XW-1:0]        centroid_shifted_i;
  logic [XW-1:0]        centroid_shifted_p;
  logic [XW-1:0]        centroid_i;
  logic [XW-1:0]        centroid_both;
  logic [14:0]          centroid_low_i;
  logic [14:0]          centroid_low_p;
  logic                 step_clk;

  assign centroid_wide = $signed({centroid_used, 16'h0000});
  assign centroid_shifted_i = ~(XW'(centroid_wide >>> shift_i) & ~XW'(clear_i));
  assign centroid_shifted_p = ~(XW'(centroid_wide >>> shift_p) & ~XW'(clear_p));

  str_clock_gate u_gate_step (.clk(clk), .en(adv), .rst_n(rst_n), .scan_en(scan_en), .gclk(step_clk));

  always_ff @(posedge step_clk) begin
    centroid_i <= centroid_shifted_i;
    centroid_both <= centroid_shifted_i + centroid_shifted_p;
    centroid_low_i <= centroid_term[14:0] & carry_mask_i;
    centroid_low_p <= centroid_term[14:0] & carry_mask_p;
  end

  // INTEGRATOR AND OUTPUT
  // Every case of the error saturation is summed and saturated beside the others, and the flags of the
  // return stage choose the case at the end, so that no compare of the error precedes the sums.
  logic                 carry_i;
  logic                 carry_p;
  logic signed [XW-1:0] integral;
  logic [63:0]          in_range;
  logic [63:0]          above;
  logic [63:0]          below;
  logic [63:0]          chosen;
  logic                 filter_clk;

  assign carry_i = error_low_i >= centroid_low_i;
  assign carry_p = error_low_p >= centroid_low_p;
  assign integral = XW'($signed(loop_i));

  assign in_range = filter_case(integral + error_i + centroid_i + XW'(carry_i),
                                integral + error_both + centroid_both + XW'(carry_i) + XW'(carry_p));
  assign above = filter_case(integral + high_i, integral + high_both);
  assign below = filter_case(integral + low_i, integral + low_both);
  assign chosen = error_high ? above : (error_low ? below : in_range);

  str_clock_gate u_gate_filter (.clk(clk), .en(adv & e_ret_valid & loop_en), .rst_n(rst_n), .scan_en(scan_en), .gclk(filter_clk));

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      loop_i <= '0;
      loop_v <= '0;
    end else begin
      loop_i <= chosen[31:0];
      loop_v <= chosen[63:32];
    end
  end

endmodule
