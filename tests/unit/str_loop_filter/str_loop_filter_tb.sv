// Unit test of the loop filter against a reference of its equations.
module str_loop_filter_tb;

  localparam int CYCLES = 60000;
  localparam int RUN = 3000;

  logic        clk;
  logic        rst_n;
  logic        adv;
  logic        scan_en;
  logic        e_valid;
  logic [23:0] e_ted;
  logic [31:0] centroid;
  logic        loop_en;
  logic        centroid_en;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [4:0]  kc_shift;
  logic [31:0] loop_v;
  logic [31:0] loop_i;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  str_loop_filter u_dut (.*);

  // REFERENCE STATE
  longint e_ret;
  logic   e_ret_valid;
  logic [31:0] centroid_delayed;
  longint integral;
  logic [31:0] out;
  int     errors = 0;
  int     updates = 0;
  int     saturated = 0;

  function automatic longint clamp(input longint value, input int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  task automatic reference_step();
    longint eps;
    longint scaled;
    longint next_integral;
    if (e_ret_valid && loop_en) begin
      eps = e_ret - (centroid_en ? (longint'($signed(centroid_delayed)) >>> kc_shift) : 0);
      eps = clamp(eps, 24);
      scaled = eps * 65536;
      next_integral = clamp(integral + (scaled >>> ki_shift), 32);
      out = 32'(clamp((scaled >>> kp_shift) + next_integral, 32));
      if (next_integral == 64'sd2147483647 || next_integral == -64'sd2147483648) saturated++;
      integral = next_integral;
      updates++;
    end
    if (e_valid) e_ret = longint'($signed(e_ted));
    e_ret_valid = e_valid;
    centroid_delayed = centroid;
  endtask

  // Every other run has a strong integrator, so that both saturations are reached.
  task automatic new_settings(input bit strong_integrator);
    loop_en = strong_integrator || ($urandom_range(7) != 0);
    centroid_en = ($urandom_range(1) == 0);
    kp_shift = 5'($urandom_range(31));
    ki_shift = ($urandom_range(1) == 0) ? 5'($urandom_range(31)) : 5'(12 + $urandom_range(12));
    kc_shift = 5'($urandom_range(31));
    if (strong_integrator) ki_shift = 5'($urandom_range(4));
  endtask

  initial begin
    scan_en = 1'b0;
    adv = 1'b0;
    e_valid = 1'b0;
    e_ted = '0;
    centroid = '0;
    new_settings(1'b1);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % RUN == 0) new_settings((cycle / RUN) % 2 == 0);
      rst_n = (cycle % RUN >= 3);
      adv = ($urandom_range(9) < 7);
      e_valid = ($urandom_range(9) < 6);
      e_ted = ($urandom_range(3) == 0) ? 24'($urandom()) : 24'($signed(24'($urandom())) >>> 12);
      if ($urandom_range(7) == 0) centroid = ($urandom_range(1) == 0) ? $urandom() : 32'($signed($urandom()) >>> 16);
      if (!rst_n) begin
        e_ret = 0;
        e_ret_valid = 1'b0;
        centroid_delayed = '0;
        integral = 0;
        out = '0;
      end else if (adv) begin
        reference_step();
      end
      @(posedge clk);
      #1;
      if (rst_n && (loop_v !== out || loop_i !== 32'(integral))) begin
        errors++;
        if (errors < 10) $error("v %h/%h i %h/%h", loop_v, out, loop_i, 32'(integral));
      end
    end

    if (errors == 0 && updates > CYCLES / 4 && saturated > 100) $display("PASS str_loop_filter_tb: %0d updates", updates);
    else $fatal(1, "FAIL str_loop_filter_tb: %0d errors, %0d updates, %0d saturated", errors, updates, saturated);
    $finish;
  end

endmodule
