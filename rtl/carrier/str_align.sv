// Groups T/2 samples into symbol pairs of midpoint and on-time sample.
module str_align (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             adv,
  input  logic             scan_en,
  input  logic             r0_valid,
  input  logic [23:0]      r0,
  input  logic             r1_valid,
  input  logic [23:0]      r1,
  output logic             sym_valid,
  output logic [23:0]      mid,
  output logic [23:0]      on,
  output logic [1:0][35:0] mid_digits,           // radix-4 digits, a copy for each multiplier array
  output logic [1:0][35:0] on_digits
);

  // Each 12-bit component gives six radix-4 digits d = -2 b[2k+1] + b[2k] + b[2k-1], held as the flags
  // {two, one, negative} in bits 3k+2:3k, the I digits below the Q digits. The equalizer's multipliers
  // take them as they are, so no recoding lies in front of its partial products.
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

  logic        pend_valid;
  logic [23:0] pend;

  // SAMPLE LIST
  logic [1:0]  count;
  logic [23:0] first;
  logic [23:0] second;
  logic        issue;

  assign count  = 2'(pend_valid) + 2'(r0_valid) + 2'(r1_valid);
  assign first  = pend_valid ? pend : r0_valid ? r0 : r1;
  assign second = (pend_valid && r0_valid) ? r0 : r1;
  assign issue  = (count >= 2'd2);

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      sym_valid  <= 1'b0;
    end else if (adv) begin
      pend_valid <= issue ? (count == 2'd3) : (count == 2'd1);
      sym_valid  <= issue;
    end
  end

  // PENDING SAMPLE
  logic pend_clk;

  str_clock_gate u_gate_pend (.clk(clk), .en(adv & (count != 2'd0)), .rst_n(rst_n), .scan_en(scan_en), .gclk(pend_clk));

  always_ff @(posedge pend_clk) begin
    if (!rst_n) begin
      pend <= '0;
    end else begin
      pend <= issue ? r1 : first;
    end
  end

  // SYMBOL PAIR
  // The digits are registered once for each multiplier array of the equalizer, to halve their load. The
  // samples themselves feed only the delay line of the snapshot.
  logic pair_clk;

  str_clock_gate u_gate_pair (.clk(clk), .en(adv & issue), .rst_n(rst_n), .scan_en(scan_en), .gclk(pair_clk));

  always_ff @(posedge pair_clk) begin
    if (!rst_n) begin
      mid <= '0;
      on  <= '0;
      mid_digits <= '0;
      on_digits <= '0;
    end else begin
      mid <= first;
      on  <= second;
      mid_digits <= {2{digits(first)}};
      on_digits <= {2{digits(second)}};
    end
  end

endmodule
