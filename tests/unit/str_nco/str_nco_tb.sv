// Unit test of the timing NCO against the equations of the carrier datapath.
`timescale 1ns/1ps
module str_nco_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        adv;
  logic [31:0] m_nom;
  logic [19:0] recip;
  logic [31:0] loop_v;
  logic [1:0]  strobe;
  logic [15:0] mu0;
  logic [15:0] mu1;

  always #5 clk = ~clk;

  str_nco u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .adv     (adv),
    .scan_en (1'b0),
    .m_nom   (m_nom),
    .recip   (recip),
    .loop_v  (loop_v),
    .strobe  (strobe),
    .mu0     (mu0),
    .mu1     (mu1)
  );

  // REFERENCE
  longint unsigned accumulator;
  logic [33:0]     expected [$];
  int              errors = 0;
  int              steps = 0;
  int              strobes = 0;
  int              saturated = 0;

  function automatic logic [15:0] mu_of(longint unsigned residue, longint unsigned reciprocal);
    longint unsigned value;
    value = ((residue >> 16) * reciprocal) >> 16;
    return (value > 65535) ? 16'hffff : value[15:0];
  endfunction

  task automatic reference_step();
    longint unsigned m;
    longint unsigned s0;
    longint unsigned a1;
    longint unsigned s1;
    logic            w0;
    logic            w1;
    logic [15:0]     m0;
    logic [15:0]     m1;
    m  = (longint'(m_nom) - longint'(loop_v)) & 64'hffff_ffff;
    s0 = accumulator + m;
    w0 = (s0 >= 64'h1_0000_0000);
    a1 = s0 & 64'hffff_ffff;
    s1 = a1 + m;
    w1 = (s1 >= 64'h1_0000_0000);
    m0 = mu_of((64'h1_0000_0000 - accumulator) & 64'hffff_ffff, longint'(recip));
    m1 = mu_of((64'h1_0000_0000 - a1) & 64'hffff_ffff, longint'(recip));
    accumulator = s1 & 64'hffff_ffff;
    expected.push_back({w1, w0, m1, m0});
    strobes += w0 + w1;
    saturated += (m0 == 16'hffff) + (m1 == 16'hffff);
  endtask

  task automatic check_outputs();
    logic [33:0] want;
    want = (expected.size() > 2) ? expected[expected.size() - 3] : '0;
    if ({strobe, mu1, mu0} !== want) begin
      errors++;
      if (errors < 10) $error("step %0d: strobe %b mu %h %h, expected %b %h %h", steps, strobe, mu0, mu1,
                              want[33:32], want[15:0], want[31:16]);
    end
  endtask

  // STIMULUS
  task automatic run(input int cycles, input int adv_percent, input int change_percent);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      adv = ($urandom_range(99) < adv_percent);
      if ($urandom_range(99) < change_percent) loop_v = $urandom_range(32'h00ff_ffff) - 32'h0080_0000;
      @(posedge clk);
      if (adv) begin
        reference_step();
        steps++;
      end
      #1;
      check_outputs();
    end
  endtask

  task automatic start(input logic [31:0] m, input logic [19:0] r);
    rst_n = 1'b0;
    adv = 1'b0;
    m_nom = m;
    recip = r;
    loop_v = '0;
    accumulator = 0;
    expected.delete();
    repeat (3) @(posedge clk);
    #1;
    check_outputs();
    rst_n = 1'b1;
  endtask

  initial begin
    // 1.2 Gbaud at 2.82 GS/s, R rounded down
    start(32'd3654846863, 20'd77016);
    run(4000, 80, 5);

    // 100 Mbaud
    start(32'd304570572, 20'd924235);
    run(4000, 100, 2);

    // Positive offsets that saturate mu
    start(32'd3654846863, 20'd77016);
    run(2000, 60, 50);

    // Random settings
    for (int trial = 0; trial < 20; trial++) begin
      start($urandom(), 20'($urandom()));
      run(500, 70, 20);
    end

    start(32'hffff_ffff, 20'h0ffff);
    run(500, 100, 0);

    $display("steps %0d strobes %0d saturated mu %0d", steps, strobes, saturated);
    if (errors == 0) $display("PASS str_nco_tb");
    else $fatal(1, "FAIL str_nco_tb: %0d errors", errors);
    $finish;
  end

endmodule
