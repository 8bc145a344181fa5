// Unit test of the slicer against a reference of the ring and angle tables.
module str_slicer_tb;

  localparam int CYCLES = 60000;
  localparam int RUN = 4000;

  logic        clk;
  logic        rst_n;
  logic        adv;
  logic        scan_en;
  logic        y_valid;
  logic [31:0] y_on;
  logic [2:0]  mode;
  logic [15:0] radius1;
  logic [15:0] radius2;
  logic [15:0] radius3;
  logic [15:0] thresh12;
  logic [15:0] thresh23;
  logic        d_valid;
  logic [31:0] d;
  logic [31:0] y_delayed;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  str_slicer u_dut (.*);

  // REFERENCE STATE
  logic        stage_valid;
  logic [31:0] stage_y;
  logic        ref_valid;
  logic [31:0] ref_d;
  logic [31:0] ref_y;
  int          errors = 0;
  int          decisions = 0;
  int          rings [4];

  function automatic longint k(input longint radius, input longint coordinate);
    return (radius * coordinate) >>> 15;
  endfunction

  function automatic bit lt(input longint a, input longint b, input longint tangent);
    return (a <<< 16) < b * tangent;
  endfunction

  function automatic logic [31:0] decide(input logic [31:0] y);
    longint yr;
    longint yi;
    longint ar;
    longint ai;
    longint power;
    longint radius;
    longint dr;
    longint di;
    int     ring;
    yr = longint'($signed(y[15:0]));
    yi = longint'($signed(y[31:16]));
    ar = yr < 0 ? -yr : yr;
    ai = yi < 0 ? -yi : yi;
    power = (yr * yr + yi * yi) >>> 16;
    if (power > 65535) power = 65535;
    if (mode > 3) return '0;
    ring = 1;
    if (mode == 2 && power >= longint'(thresh12)) ring = 2;
    if (mode == 3 && power >= longint'(thresh12)) ring = (power < longint'(thresh23)) ? 2 : 3;
    rings[ring]++;
    radius = (ring == 1) ? longint'(radius1) : (ring == 2) ? longint'(radius2) : longint'(radius3);
    dr = k(radius, 23170);
    di = k(radius, 23170);
    if (ring == 1 && mode == 1) begin
      if (lt(ai, ar, 27146)) begin
        dr = radius;
        di = 0;
      end else if (lt(ar, ai, 27146)) begin
        dr = 0;
        di = radius;
      end
    end else if (ring == 2) begin
      if (lt(ai, ar, 37837)) begin
        dr = k(radius, 31651);
        di = k(radius, 8481);
      end else if (lt(ar, ai, 37837)) begin
        dr = k(radius, 8481);
        di = k(radius, 31651);
      end
    end else if (ring == 3) begin
      if (lt(ai, ar, 13036)) begin
        dr = radius;
        di = 0;
      end else if (lt(ai, ar, 43790)) begin
        dr = k(radius, 30274);
        di = k(radius, 12540);
      end else if (lt(ar, ai, 13036)) begin
        dr = 0;
        di = radius;
      end else if (lt(ar, ai, 43790)) begin
        dr = k(radius, 12540);
        di = k(radius, 30274);
      end
    end
    if (yr < 0) dr = -dr;
    if (yi < 0) di = -di;
    return {16'(di), 16'(dr)};
  endfunction

  task automatic new_settings();
    mode = ($urandom_range(7) == 0) ? 3'(4 + $urandom_range(3)) : 3'($urandom_range(3));
    radius1 = 16'($urandom_range(65535));
    radius2 = 16'($urandom_range(65535));
    radius3 = 16'($urandom_range(65535));
    if ($urandom_range(1) == 0) begin
      radius1 = 16'($urandom_range(16384));
      radius2 = 16'($urandom_range(16384));
      radius3 = 16'($urandom_range(16384));
    end
    thresh12 = 16'($urandom_range(4096));
    thresh23 = thresh12 + 16'($urandom_range(4096));
  endtask

  function automatic logic [31:0] random_symbol();
    logic [31:0] value;
    int          scale;
    value = $urandom();
    scale = $urandom_range(3);
    return {16'($signed(value[31:16]) >>> scale), 16'($signed(value[15:0]) >>> scale)};
  endfunction

  initial begin
    scan_en = 1'b0;
    adv = 1'b0;
    y_valid = 1'b0;
    y_on = '0;
    new_settings();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % RUN == 0) new_settings();
      rst_n = (cycle % RUN >= 3);
      adv = ($urandom_range(9) < 7);
      y_valid = ($urandom_range(9) < 8);
      y_on = random_symbol();
      if (!rst_n) begin
        stage_valid = 1'b0;
        ref_valid = 1'b0;
        ref_d = '0;
        ref_y = '0;
      end else if (adv) begin
        if (stage_valid) begin
          ref_d = decide(stage_y);
          ref_y = stage_y;
        end
        ref_valid = stage_valid;
        stage_valid = y_valid;
        stage_y = y_on;
      end
      @(posedge clk);
      #1;
      if (rst_n) begin
        if (d_valid !== ref_valid || d !== ref_d || y_delayed !== ref_y) begin
          errors++;
          if (errors < 10) $error("mode %0d valid %b/%b d %h/%h y %h/%h", mode, d_valid, ref_valid, d, ref_d, y_delayed, ref_y);
        end
        if (adv && d_valid) decisions++;
      end
    end

    if (errors == 0 && rings[2] > 1000 && rings[3] > 1000) $display("PASS str_slicer_tb: %0d decisions", decisions);
    else $fatal(1, "FAIL str_slicer_tb: %0d errors, %0d decisions, rings %0d %0d %0d", errors, decisions, rings[1], rings[2], rings[3]);
    $finish;
  end

endmodule
