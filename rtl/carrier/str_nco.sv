// Timing NCO with two sample intervals per step and the fractional interval of each strobe.
module str_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adv,
  input  logic        scan_en,
  input  logic [31:0] m_nom,
  input  logic [19:0] recip,
  input  logic [31:0] loop_v,
  output logic [1:0]  strobe,
  output logic [15:0] mu0,
  output logic [15:0] mu1
);

  // ACCUMULATOR STEP
  // M = M_nom - V is never formed on its own, because the accumulator loop must close in one cycle.
  // Both sums take M_nom and ~V + 1 as separate operands, and borrow_clear tells whether M_nom - V wrapped.
  logic [31:0] accumulator;
  logic [31:0] loop_v_inverted;
  logic        borrow_clear;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] first_sum;        // only its carries are read
  /* verilator lint_on UNUSEDSIGNAL */
  logic [34:0] second_sum;
  logic [1:0]  first_wraps;
  logic [2:0]  second_wraps;
  logic        wrap0;
  logic        wrap1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] residue0_next;    // only the high half reaches mu
  logic [31:0] residue1_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign loop_v_inverted = ~loop_v;
  assign borrow_clear    = (m_nom >= loop_v);
  assign first_sum       = {2'b00, accumulator} + {2'b00, m_nom} + {2'b00, loop_v_inverted} + 34'd1;
  assign second_sum      = {3'b000, accumulator} + {2'b00, m_nom, 1'b0} + {2'b00, loop_v_inverted, 1'b0} + 35'd2;
  assign first_wraps     = first_sum[33:32] - {1'b0, borrow_clear};
  assign second_wraps    = second_sum[34:32] - {1'b0, borrow_clear, 1'b0};
  assign wrap0           = (first_wraps != 2'd0);
  assign wrap1           = (second_wraps == 3'd2) || ((second_wraps == 3'd1) && !wrap0);

  assign residue0_next = ~accumulator + 32'd1;
  assign residue1_next = ~accumulator + ~m_nom + loop_v + 32'd2;

  // Each half of the mu multiply reads its own copy of the residue, which halves the fanout
  logic [1:0]  strobe_step;
  logic [15:0] residue0_low;
  logic [15:0] residue0_high;
  logic [15:0] residue1_low;
  logic [15:0] residue1_high;
  logic        step_clk;

  str_clock_gate u_gate_step (.clk(clk), .en(adv), .rst_n(rst_n), .scan_en(scan_en), .gclk(step_clk));

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      accumulator   <= '0;
      strobe_step   <= '0;
      residue0_low  <= '0;
      residue0_high <= '0;
      residue1_low  <= '0;
      residue1_high <= '0;
    end else begin
      accumulator   <= second_sum[31:0];
      strobe_step   <= {wrap1, wrap0};
      residue0_low  <= residue0_next[31:16];
      residue0_high <= residue0_next[31:16];
      residue1_low  <= residue1_next[31:16];
      residue1_high <= residue1_next[31:16];
    end
  end

  // MU MULTIPLY, FIRST STAGE
  // The 16 x 20 bit product is split at bit 10 of R into two partial products.
  logic [25:0] product0_low_next;
  logic [25:0] product0_high_next;
  logic [25:0] product1_low_next;
  logic [25:0] product1_high_next;

  assign product0_low_next  = residue0_low * recip[9:0];
  assign product0_high_next = residue0_high * recip[19:10];
  assign product1_low_next  = residue1_low * recip[9:0];
  assign product1_high_next = residue1_high * recip[19:10];

  logic [1:0]  strobe_product;
  logic [25:0] product0_low;
  logic [25:0] product0_high;
  logic [25:0] product1_low;
  logic [25:0] product1_high;
  logic        product_clk;

  str_clock_gate u_gate_product (.clk(clk), .en(adv), .rst_n(rst_n), .scan_en(scan_en), .gclk(product_clk));

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      strobe_product <= '0;
      product0_low   <= '0;
      product0_high  <= '0;
      product1_low   <= '0;
      product1_high  <= '0;
    end else begin
      strobe_product <= strobe_step;
      product0_low   <= product0_low_next;
      product0_high  <= product0_high_next;
      product1_low   <= product1_low_next;
      product1_high  <= product1_high_next;
    end
  end

  // MU MULTIPLY, SECOND STAGE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] product0;         // low 16 bits only carry into mu
  logic [35:0] product1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] mu0_product;
  logic [15:0] mu1_product;
  logic        mu_clk;

  assign product0    = {10'd0, product0_low} + {product0_high, 10'd0};
  assign product1    = {10'd0, product1_low} + {product1_high, 10'd0};
  assign mu0_product = (product0[35:32] != 4'd0) ? 16'hffff : product0[31:16];
  assign mu1_product = (product1[35:32] != 4'd0) ? 16'hffff : product1[31:16];

  str_clock_gate u_gate_mu (.clk(clk), .en(adv), .rst_n(rst_n), .scan_en(scan_en), .gclk(mu_clk));

  always_ff @(posedge mu_clk) begin
    if (!rst_n) begin
      strobe <= '0;
      mu0    <= '0;
      mu1    <= '0;
    end else begin
      strobe <= strobe_product;
      mu0    <= mu0_product;
      mu1    <= mu1_product;
    end
  end

endmodule
