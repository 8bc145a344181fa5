// Energy-weighted tap position against the centre, renewed every EQ_TAPS steps.
module str_centroid #(
  parameter int EQ_TAPS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      adv,
  input  logic                      scan_en,
  input  logic [EQ_TAPS-1:0][23:0]  acc,
  output logic [31:0]               centroid
);

  localparam int QW = (EQ_TAPS > 1) ? $clog2(EQ_TAPS) : 1;
  localparam logic [QW-1:0] LAST = QW'(EQ_TAPS - 1);

  // TAP POWER
  logic [QW-1:0]      tap;
  logic [23:0]        selected;
  logic signed [11:0] tap_re;
  logic signed [11:0] tap_im;
  logic [QW-1:0]      power_tap;
  logic [22:0]        power_re;                      // the tap power, held as its two squares
  logic [22:0]        power_im;
  logic               step_clk;

  assign selected = acc[tap];
  assign tap_re = selected[11:0];
  assign tap_im = selected[23:12];

  str_clock_gate u_gate_step (.clk(clk), .en(adv), .rst_n(rst_n), .scan_en(scan_en), .gclk(step_clk));

  always_ff @(posedge clk) begin
    if (!rst_n) tap <= '0;
    else if (adv) tap <= (tap == LAST) ? '0 : tap + QW'(1);
  end

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      power_tap <= '0;
      power_re <= '0;
      power_im <= '0;
    end else begin
      power_tap <= tap;
      power_re <= 23'(tap_re * tap_re);
      power_im <= 23'(tap_im * tap_im);
    end
  end

  // WEIGHTED SUM
  logic signed [QW+1:0] weight;
  logic signed [31:0]   sum;
  logic signed [31:0]   term;
  logic [31:0]          total;
  logic                 centroid_clk;

  assign weight = $signed({1'b0, power_tap, 1'b0}) - (QW+2)'(EQ_TAPS - 1);
  assign term = 32'(weight) * $signed({9'h000, power_re}) + 32'(weight) * $signed({9'h000, power_im});
  assign total = ((power_tap == '0) ? 32'sd0 : sum) + term;

  str_clock_gate u_gate_centroid (.clk(clk), .en(adv & power_tap == LAST), .rst_n(rst_n), .scan_en(scan_en), .gclk(centroid_clk));

  always_ff @(posedge step_clk) begin
    if (!rst_n) sum <= '0;
    else sum <= total;
  end

  always_ff @(posedge centroid_clk) begin
    if (!rst_n) centroid <= '0;
    else centroid <= total;
  end

endmodule
