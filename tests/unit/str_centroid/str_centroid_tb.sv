// Unit test of the tap centroid against a reference of its equations.
module str_centroid_tb;

  localparam int N = 8;
  localparam longint CENTRE = 64'(N - 1);
  localparam int CYCLES = 40000;

  logic               clk;
  logic               rst_n;
  logic               adv;
  logic               scan_en;
  logic [N-1:0][23:0] acc;
  logic [31:0]        centroid;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  str_centroid #(.EQ_TAPS(N)) u_dut (.*);

  // REFERENCE STATE
  int          tap;
  int          power_tap;
  longint      power;
  longint      sum;
  logic [31:0] ref_centroid;
  int          errors = 0;
  int          renewals = 0;

  task automatic reference_step();
    longint term;
    longint tap_re;
    longint tap_im;
    term = (2 * longint'(power_tap) - CENTRE) * power;
    if (power_tap == N - 1) begin
      ref_centroid = 32'(sum + term);
      renewals++;
    end
    sum = (power_tap == 0) ? term : longint'($signed(32'(sum + term)));
    tap_re = longint'($signed(acc[tap][11:0]));
    tap_im = longint'($signed(acc[tap][23:12]));
    power_tap = tap;
    power = tap_re * tap_re + tap_im * tap_im;
    tap = (tap + 1) % N;
  endtask

  initial begin
    scan_en = 1'b0;
    adv = 1'b0;
    acc = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      rst_n = !(cycle < 3 || (cycle >= CYCLES / 2 && cycle < CYCLES / 2 + 2));
      adv = ($urandom_range(9) < 7);
      for (int i = 0; i < N; i++) begin
        acc[i] = 24'($urandom());
        if ($urandom_range(15) == 0) acc[i] = {12'h800, 12'h800};
      end
      if (!rst_n) begin
        tap = 0;
        power_tap = 0;
        power = 0;
        sum = 0;
        ref_centroid = '0;
      end else if (adv) begin
        reference_step();
      end
      @(posedge clk);
      #1;
      if (rst_n && centroid !== ref_centroid) begin
        errors++;
        if (errors < 10) $error("centroid %h, expected %h", centroid, ref_centroid);
      end
    end

    if (errors == 0 && renewals > CYCLES / (2 * N)) $display("PASS str_centroid_tb: %0d renewals", renewals);
    else $fatal(1, "FAIL str_centroid_tb: %0d errors, %0d renewals", errors, renewals);
    $finish;
  end

endmodule
