// Unit test of the LMS updater against a step-by-step reference of its equations.
module str_lms_tb;

  parameter int N = 8;
  localparam int CYCLES = 60000;
  localparam int RUN = 6000;

  logic                clk;
  logic                rst_n;
  logic                adv;
  logic                scan_en;
  logic                d_valid;
  logic [31:0]         d;
  logic [31:0]         y_delayed;
  logic                snap_valid;
  logic [N-1:0][23:0]  snap;
  logic                adapt_en;
  logic [2:0]          mode;
  logic [15:0]         holdoff;
  logic [4:0]          lms_shift;
  logic [N-1:0][31:0]  tap_init;
  logic [N-1:0]        tap_we;
  logic [N-1:0][31:0]  tap_wdata;
  logic [N-1:0][23:0]  acc;
  logic [N-1:0][31:0]  taps;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  str_lms #(.EQ_TAPS(N)) u_dut (.*);

  // REFERENCE STATE
  logic [N-1:0][23:0]  store [2];
  logic                store_valid [2];
  int                  count;
  longint              err_re;
  longint              err_im;
  logic [N-1:0][23:0]  err_snap;
  logic [1:0]          flags;
  logic                phase;
  logic                mr_full;
  logic                mr_parity;
  longint              mr_re [N];
  longint              mr_im [N];
  longint              acc_re [N];
  longint              acc_im [N];
  int                  errors = 0;
  int                  writes = 0;

  function automatic longint sext(input logic [15:0] value, input int bits);
    longint result;
    result = longint'(value) & ((64'sd1 <<< bits) - 1);
    if (value[bits-1]) result = result - (64'sd1 <<< bits);
    return result;
  endfunction

  function automatic longint clamp(input longint value, input int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic logic [23:0] pack_acc(input logic [$clog2(N)-1:0] i);
    return {12'(acc_im[i] >>> 12), 12'(acc_re[i] >>> 12)};
  endfunction

  task automatic reference_reset();
    for (int s = 0; s < 2; s++) store_valid[s] = 1'b0;
    count = 0;
    flags = 2'b00;
    phase = 1'b0;
    mr_full = 1'b0;
    mr_parity = 1'b0;
    err_re = 0;
    err_im = 0;
    for (int i = 0; i < N; i++) begin
      acc_re[i] = sext(tap_init[i][15:0], 16) * 256;
      acc_im[i] = sext(tap_init[i][31:16], 16) * 256;
    end
  endtask

  // Values of the accumulate stage in the coming step, for the combinational tap outputs
  task automatic expected_writes(output logic [N-1:0] we, output logic [N-1:0][31:0] data);
    longint next_re;
    longint next_im;
    we = '0;
    data = '0;
    for (int i = 0; i < N; i++) begin
      if (mr_full && mr_parity == 1'(i % 2)) begin
        we[i] = 1'b1;
        next_re = clamp(acc_re[i] + (mr_re[i] >>> (3 + lms_shift)), 24);
        next_im = clamp(acc_im[i] + (mr_im[i] >>> (3 + lms_shift)), 24);
        data[i] = {16'(next_im >>> 8), 16'(next_re >>> 8)};
      end
    end
  endtask

  task automatic reference_step();
    logic load;
    longint sr;
    longint si;

    // accumulate
    for (int i = 0; i < N; i++) begin
      if (mr_full && mr_parity == 1'(i % 2)) begin
        acc_re[i] = clamp(acc_re[i] + (mr_re[i] >>> (3 + lms_shift)), 24);
        acc_im[i] = clamp(acc_im[i] + (mr_im[i] >>> (3 + lms_shift)), 24);
      end
    end

    // multiply
    mr_full = flags[phase];
    mr_parity = phase;
    if (flags[phase]) begin
      for (int i = 0; i < N; i++) begin
        if (i % 2 == int'(phase)) begin
          sr = sext(16'(err_snap[i][11:0]), 12);
          si = sext(16'(err_snap[i][23:12]), 12);
          mr_re[i] = err_re * sr + err_im * si;
          mr_im[i] = err_im * sr - err_re * si;
        end
      end
      flags[phase] = 1'b0;
    end

    // error
    load = d_valid && adapt_en && mode < 4 && count >= int'(holdoff);
    if (load) begin
      err_re = clamp(sext(d[15:0], 16) - sext(y_delayed[15:0], 16), 16);
      err_im = clamp(sext(d[31:16], 16) - sext(y_delayed[31:16], 16), 16);
      err_snap = store[1];
      flags = 2'b11;
    end
    if (d_valid) count++;

    // regressor store
    if (store_valid[0]) store[1] = store[0];
    if (snap_valid) store[0] = snap;
    store_valid[0] = snap_valid;
    phase = !phase;
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 10) $error("%s", what);
    end
  endtask

  task automatic new_settings();
    adapt_en = ($urandom_range(7) != 0);
    mode = ($urandom_range(5) == 0) ? 3'(4 + $urandom_range(3)) : 3'($urandom_range(3));
    holdoff = 16'($urandom_range(40));
    lms_shift = ($urandom_range(3) == 0) ? 5'($urandom_range(31)) : 5'($urandom_range(4));
    for (int i = 0; i < N; i++) tap_init[i] = $urandom();
  endtask

  // The decision of a symbol follows its snapshot by two steps, as behind the slicer.
  logic [1:0] valid_pipe;

  initial begin
    logic [N-1:0]       we;
    logic [N-1:0][31:0] data;

    scan_en = 1'b0;
    adv = 1'b0;
    d_valid = 1'b0;
    snap_valid = 1'b0;
    d = '0;
    y_delayed = '0;
    snap = '0;
    new_settings();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % RUN == 0) new_settings();
      rst_n = (cycle % RUN >= 3);
      adv = ($urandom_range(9) < 7);
      if (!rst_n) valid_pipe = 2'b00;
      d_valid = valid_pipe[1];
      snap_valid = ($urandom_range(9) < 7);
      for (int i = 0; i < N; i++) snap[i] = 24'($urandom());
      d = $urandom();
      y_delayed = $urandom();
      if ($urandom_range(1) == 0) y_delayed = {16'($signed(y_delayed[31:16]) >>> 3), 16'($signed(y_delayed[15:0]) >>> 3)};
      #1;
      if (rst_n) begin
        expected_writes(we, data);
        check(tap_we === we, "tap write enables");
        for (int i = 0; i < N; i++) begin
          if (we[i]) check(tap_wdata[i] === data[i], $sformatf("tap %0d write data %h, expected %h", i, tap_wdata[i], data[i]));
        end
        if (adv) writes += $countones(we);
      end
      if (!rst_n) reference_reset();
      else if (adv) reference_step();
      if (rst_n && adv) valid_pipe = {valid_pipe[0], snap_valid};
      @(posedge clk);
      #1;
      for (int i = 0; i < N; i++) check(acc[i] === pack_acc($clog2(N)'(i)), $sformatf("accumulator %0d %h, expected %h", i, acc[i], pack_acc($clog2(N)'(i))));
      for (int i = 0; i < N; i++) check(taps[i] === {16'(acc_im[i] >>> 8), 16'(acc_re[i] >>> 8)}, $sformatf("tap %0d %h", i, taps[i]));
    end

    if (errors == 0 && writes > CYCLES) $display("PASS str_lms_tb: %0d tap writes", writes);
    else $fatal(1, "FAIL str_lms_tb: %0d errors, %0d tap writes", errors, writes);
    $finish;
  end

endmodule
