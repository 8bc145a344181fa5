// Unit test of the Gardner detector against a reference of its equation.
module str_ted_tb;

  localparam int CYCLES = 40000;

  logic        clk;
  logic        rst_n;
  logic        adv;
  logic        scan_en;
  logic        y_valid;
  logic [31:0] y_on;
  logic [31:0] y_mid;
  logic        e_valid;
  logic [23:0] e_ted;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  str_ted u_dut (.*);

  // REFERENCE STATE
  longint      previous_re;
  longint      previous_im;
  logic        stage_valid;
  logic [23:0] stage_e;
  logic        ref_valid;
  logic [23:0] ref_e;
  int          errors = 0;
  int          outputs = 0;

  function automatic logic [23:0] detect(input logic [31:0] on, input logic [31:0] mid);
    longint sum;
    sum = longint'($signed(mid[15:0])) * (previous_re - longint'($signed(on[15:0])))
        + longint'($signed(mid[31:16])) * (previous_im - longint'($signed(on[31:16])));
    sum = sum >>> 10;
    if (sum > 8388607) sum = 8388607;
    if (sum < -8388608) sum = -8388608;
    return 24'(sum);
  endfunction

  initial begin
    scan_en = 1'b0;
    adv = 1'b0;
    y_valid = 1'b0;
    y_on = '0;
    y_mid = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      rst_n = !(cycle < 3 || (cycle >= CYCLES / 2 && cycle < CYCLES / 2 + 2));
      adv = ($urandom_range(9) < 7);
      y_valid = ($urandom_range(9) < 8);
      y_on = $urandom();
      y_mid = $urandom();
      if ($urandom_range(7) == 0) begin
        y_on = {16'h8000, 16'h7fff};
        y_mid = {16'h8000, 16'h8000};
      end
      if (!rst_n) begin
        previous_re = 0;
        previous_im = 0;
        stage_valid = 1'b0;
        ref_valid = 1'b0;
        ref_e = '0;
      end else if (adv) begin
        if (stage_valid) ref_e = stage_e;
        ref_valid = stage_valid;
        stage_valid = y_valid;
        if (y_valid) begin
          stage_e = detect(y_on, y_mid);
          previous_re = longint'($signed(y_on[15:0]));
          previous_im = longint'($signed(y_on[31:16]));
        end
      end
      @(posedge clk);
      #1;
      if (rst_n) begin
        if (e_valid !== ref_valid || e_ted !== ref_e) begin
          errors++;
          if (errors < 10) $error("valid %b/%b error %h/%h", e_valid, ref_valid, e_ted, ref_e);
        end
        if (adv && e_valid) outputs++;
      end
    end

    if (errors == 0 && outputs > CYCLES / 4) $display("PASS str_ted_tb: %0d outputs", outputs);
    else $fatal(1, "FAIL str_ted_tb: %0d errors, %0d outputs", errors, outputs);
    $finish;
  end

endmodule
