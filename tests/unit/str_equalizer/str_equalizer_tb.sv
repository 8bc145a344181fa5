// Unit test of the equalizer against a step-by-step reference of its equations.
module str_equalizer_tb;

  localparam int N = 8;
  localparam int CYCLES = 40000;

  logic                clk;
  logic                rst_n;
  logic                adv;
  logic                scan_en;
  logic                sym_valid;
  logic [23:0]         mid;
  logic [23:0]         on;
  logic [1:0][35:0]    mid_digits;
  logic [1:0][35:0]    on_digits;
  logic [N-1:0][31:0]  tap_init;
  logic [N-1:0]        tap_we;
  logic [N-1:0][31:0]  tap_wdata;
  logic                y_valid;
  logic [31:0]         y_on;
  logic [31:0]         y_mid;
  logic [N-1:0][23:0]  snap;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  str_equalizer #(.EQ_TAPS(N)) u_dut (.*);

  // Radix-4 digits of both components as the aligner delivers them: {two, one, negative} per digit.
  function automatic logic [35:0] digits(input logic [23:0] sample);
    logic [35:0] result;
    int          value;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 6; k++) begin
        value = -2 * int'(sample[12*c + 2*k + 1]) + int'(sample[12*c + 2*k]);
        if (k > 0) value += int'(sample[12*c + 2*k - 1]);
        result[18*c + 3*k] = sample[12*c + 2*k + 1];
        result[18*c + 3*k + 1] = (value == 1 || value == -1);
        result[18*c + 3*k + 2] = (value == 2 || value == -2);
      end
    end
    return result;
  endfunction

  // REFERENCE STATE
  longint line_re [0:N];
  longint line_im [0:N];
  longint tap_re [N];
  longint tap_im [N];
  logic                stage_valid [2];
  logic [31:0]         stage_on [2];
  logic [31:0]         stage_mid [2];
  logic [N-1:0][23:0]  stage_snap [2];
  logic [31:0]         ref_on;
  logic [31:0]         ref_mid;
  logic [N-1:0][23:0]  ref_snap;
  logic                ref_valid;
  int                  errors = 0;
  int                  outputs = 0;

  function automatic longint sext(input logic [15:0] value, input int bits);
    longint result;
    result = longint'(value) & ((64'sd1 <<< bits) - 1);
    if (value[bits-1]) result = result - (64'sd1 <<< bits);
    return result;
  endfunction

  function automatic logic [15:0] round16(input longint sum);
    longint scaled;
    scaled = (sum + 1024) >>> 11;
    if (scaled > 32767) scaled = 32767;
    if (scaled < -32768) scaled = -32768;
    return 16'(scaled);
  endfunction

  function automatic logic [31:0] random_tap();
    logic [31:0] value;
    value = $urandom();
    if ($urandom_range(3) != 0) value = {16'($signed(value[31:16]) >>> 2), 16'($signed(value[15:0]) >>> 2)};
    return value;
  endfunction

  task automatic reference_reset();
    for (int i = 0; i <= N; i++) begin
      line_re[i] = 0;
      line_im[i] = 0;
    end
    for (int i = 0; i < N; i++) begin
      tap_re[i] = sext(tap_init[i][15:0], 16);
      tap_im[i] = sext(tap_init[i][31:16], 16);
    end
    for (int s = 0; s < 2; s++) stage_valid[s] = 1'b0;
    ref_valid = 1'b0;
    ref_on = '0;
    ref_mid = '0;
    ref_snap = '0;
  endtask

  task automatic reference_step();
    longint next_re [0:N];
    longint next_im [0:N];
    longint on_re;
    longint on_im;
    longint mid_re;
    longint mid_im;
    logic [31:0] new_on;
    logic [31:0] new_mid;
    logic [N-1:0][23:0] new_snap;

    new_on = '0;
    new_mid = '0;
    new_snap = '0;
    if (sym_valid) begin
      next_re[0] = sext(16'(on[11:0]), 12);
      next_im[0] = sext(16'(on[23:12]), 12);
      next_re[1] = sext(16'(mid[11:0]), 12);
      next_im[1] = sext(16'(mid[23:12]), 12);
      for (int i = 2; i <= N; i++) begin
        next_re[i] = line_re[i-2];
        next_im[i] = line_im[i-2];
      end
      on_re = 0;
      on_im = 0;
      mid_re = 0;
      mid_im = 0;
      for (int i = 0; i < N; i++) begin
        on_re += tap_re[i] * next_re[i] - tap_im[i] * next_im[i];
        on_im += tap_re[i] * next_im[i] + tap_im[i] * next_re[i];
        mid_re += tap_re[i] * next_re[i+1] - tap_im[i] * next_im[i+1];
        mid_im += tap_re[i] * next_im[i+1] + tap_im[i] * next_re[i+1];
      end
      new_on = {round16(on_im), round16(on_re)};
      new_mid = {round16(mid_im), round16(mid_re)};
      for (int i = 0; i < N; i++) new_snap[i] = {12'(next_im[i]), 12'(next_re[i])};
      for (int i = 0; i <= N; i++) begin
        line_re[i] = next_re[i];
        line_im[i] = next_im[i];
      end
    end

    if (stage_valid[1]) begin
      ref_on = stage_on[1];
      ref_mid = stage_mid[1];
      ref_snap = stage_snap[1];
    end
    ref_valid = stage_valid[1];
    stage_valid[1] = stage_valid[0];
    stage_on[1] = stage_on[0];
    stage_mid[1] = stage_mid[0];
    stage_snap[1] = stage_snap[0];
    stage_valid[0] = sym_valid;
    stage_on[0] = new_on;
    stage_mid[0] = new_mid;
    stage_snap[0] = new_snap;

    for (int i = 0; i < N; i++) begin
      if (tap_we[i]) begin
        tap_re[i] = sext(tap_wdata[i][15:0], 16);
        tap_im[i] = sext(tap_wdata[i][31:16], 16);
      end
    end
  endtask

  task automatic check_outputs();
    if (y_valid !== ref_valid || y_on !== ref_on || y_mid !== ref_mid || snap !== ref_snap) begin
      errors++;
      if (errors < 10) $error("mismatch: valid %b/%b on %h/%h mid %h/%h", y_valid, ref_valid, y_on, ref_on, y_mid, ref_mid);
    end
    if (y_valid) outputs++;
  endtask

  initial begin
    scan_en = 1'b0;
    rst_n = 1'b0;
    adv = 1'b0;
    sym_valid = 1'b0;
    mid = '0;
    on = '0;
    mid_digits = '0;
    on_digits = '0;
    tap_we = '0;
    tap_wdata = '0;
    for (int i = 0; i < N; i++) tap_init[i] = random_tap();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == CYCLES / 2) begin
        for (int i = 0; i < N; i++) tap_init[i] = random_tap();
      end
      rst_n = !(cycle < 3 || (cycle >= CYCLES / 2 && cycle < CYCLES / 2 + 2));
      adv = ($urandom_range(9) < 7);
      sym_valid = ($urandom_range(9) < 8);
      mid = 24'($urandom());
      on = 24'($urandom());
      mid_digits = {2{digits(mid)}};
      on_digits = {2{digits(on)}};
      for (int i = 0; i < N; i++) begin
        tap_we[i] = ($urandom_range(15) == 0);
        tap_wdata[i] = random_tap();
      end
      if (!rst_n) reference_reset();
      else if (adv) reference_step();
      @(posedge clk);
      #1;
      if (rst_n) check_outputs();
    end

    if (errors == 0 && outputs > CYCLES / 4) $display("PASS str_equalizer_tb: %0d outputs", outputs);
    else $fatal(1, "FAIL str_equalizer_tb: %0d errors, %0d outputs", errors, outputs);
    $finish;
  end

endmodule
