// Unit test of the Farrow interpolator against the equations of the carrier datapath.
`timescale 1ns/1ps
module str_farrow_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        adv;
  logic        strobe;
  logic [15:0] mu;
  logic [23:0] x_m1;
  logic [23:0] x_0;
  logic [23:0] x_1;
  logic [23:0] x_2;
  logic        r_valid;
  logic [23:0] r;

  always #5 clk = ~clk;

  str_farrow u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .adv     (adv),
    .scan_en (1'b0),
    .strobe  (strobe),
    .mu      (mu),
    .x_m1    (x_m1),
    .x_0     (x_0),
    .x_1     (x_1),
    .x_2     (x_2),
    .r_valid (r_valid),
    .r       (r)
  );

  // REFERENCE
  function automatic int floor_shift(int value, int bits);
    return value >>> bits;
  endfunction

  function automatic logic [11:0] component(int xm1, int x0, int x1, int x2, int u);
    int s2;
    int s1;
    int a;
    int c;
    int value;
    s2 = xm1 - x0 - x1 + x2;
    s1 = -xm1 - x0 + 3 * x1 - x2;
    a = floor_shift(s2 * u, 12);
    c = floor_shift((a + s1) * u, 12);
    value = x0 + floor_shift(c + 1, 1);
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value[11:0];
  endfunction

  function automatic int part(logic [23:0] sample, int index);
    logic signed [11:0] value;
    value = sample[12*index +: 12];
    return int'(value);
  endfunction

  logic [24:0] expected [$];
  int          errors = 0;
  int          steps = 0;
  int          valid_outputs = 0;

  task automatic reference_step();
    logic [23:0] value;
    for (int index = 0; index < 2; index++) begin
      value[12*index +: 12] = component(part(x_m1, index), part(x_0, index), part(x_1, index),
                                        part(x_2, index), int'(mu[15:4]));
    end
    expected.push_back({strobe, value});
  endtask

  task automatic check_outputs();
    logic [24:0] want;
    want = (expected.size() > 3) ? expected[expected.size() - 4] : '0;
    if (r_valid) valid_outputs++;
    if (r_valid !== want[24] || (r_valid && r !== want[23:0])) begin
      errors++;
      if (errors < 10) $error("step %0d: %b %h, expected %b %h", steps, r_valid, r, want[24], want[23:0]);
    end
  endtask

  function automatic logic [11:0] random_component(int mode);
    case (mode)
      0: return 12'($urandom_range(4095));
      1: return $urandom_range(1) ? 12'h7ff : 12'h800;
      default: return 12'($urandom_range(200) - 100);
    endcase
  endfunction

  function automatic logic [23:0] random_sample(int mode);
    return {random_component(mode), random_component(mode)};
  endfunction

  initial begin
    rst_n = 1'b0;
    adv = 1'b0;
    strobe = 1'b0;
    mu = '0;
    x_m1 = '0;
    x_0 = '0;
    x_1 = '0;
    x_2 = '0;
    repeat (3) @(posedge clk);
    #1;
    check_outputs();
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 60000; cycle++) begin
      int mode;
      mode = $urandom_range(2);
      adv = ($urandom_range(99) < 75);
      strobe = $urandom_range(1);
      mu = (cycle % 7 == 0) ? 16'hffff : (cycle % 11 == 0) ? 16'h0000 : 16'($urandom());
      x_m1 = random_sample(mode);
      x_0 = random_sample(mode);
      x_1 = random_sample(mode);
      x_2 = random_sample(mode);
      @(posedge clk);
      if (adv) begin
        reference_step();
        steps++;
      end
      #1;
      check_outputs();
    end
    if (errors == 0) $display("PASS str_farrow_tb, %0d steps, %0d samples checked", steps, valid_outputs);
    else $fatal(1, "FAIL str_farrow_tb: %0d errors", errors);
    $finish;
  end

endmodule
