// Unit test of the symbol aligner against the pairing rule of the carrier datapath.
`timescale 1ns/1ps
module str_align_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        adv;
  logic        r0_valid;
  logic [23:0] r0;
  logic        r1_valid;
  logic [23:0] r1;
  logic        sym_valid;
  logic [23:0] mid;
  logic [23:0] on;
  logic [1:0][35:0] mid_digits;
  logic [1:0][35:0] on_digits;

  always #5 clk = ~clk;

  str_align u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adv       (adv),
    .scan_en   (1'b0),
    .r0_valid  (r0_valid),
    .r0        (r0),
    .r1_valid  (r1_valid),
    .r1        (r1),
    .sym_valid (sym_valid),
    .mid        (mid),
    .on         (on),
    .mid_digits (mid_digits),
    .on_digits  (on_digits)
  );

  // The digits of a copy, summed back with their weights, must give both components of the sample.
  function automatic logic [23:0] from_digits(input logic [35:0] digits);
    logic [23:0] sample;
    int          value;
    int          size;
    for (int c = 0; c < 2; c++) begin
      value = 0;
      for (int k = 0; k < 6; k++) begin
        size = digits[18*c + 3*k + 2] ? 2 : (digits[18*c + 3*k + 1] ? 1 : 0);
        if (digits[18*c + 3*k + 2] && digits[18*c + 3*k + 1]) size = 99;
        value += (digits[18*c + 3*k] ? -size : size) * (4 ** k);
      end
      sample[12*c +: 12] = 12'(value);
      if (value < -2048 || value > 2047) sample[12*c +: 12] = 'x;
    end
    return sample;
  endfunction

  // REFERENCE
  logic [23:0] queue [$];
  logic [48:0] expected;
  int          errors = 0;
  int          symbols = 0;
  int          steps = 0;

  task automatic reference_step();
    if (r0_valid) queue.push_back(r0);
    if (r1_valid) queue.push_back(r1);
    if (queue.size() >= 2) begin
      expected = {1'b1, queue[1], queue[0]};
      void'(queue.pop_front());
      void'(queue.pop_front());
      symbols++;
    end else begin
      expected[48] = 1'b0;
    end
  endtask

  task automatic check_outputs();
    if (sym_valid !== expected[48] ||
        (sym_valid && ({on, mid} !== expected[47:0] ||
                       {from_digits(on_digits[0]), from_digits(mid_digits[0])} !== expected[47:0] ||
                       {from_digits(on_digits[1]), from_digits(mid_digits[1])} !== expected[47:0]))) begin
      errors++;
      if (errors < 10) $error("step %0d: %b %h %h, expected %b %h %h", steps, sym_valid, mid, on,
                              expected[48], expected[23:0], expected[47:24]);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    adv = 1'b0;
    r0_valid = 1'b0;
    r1_valid = 1'b0;
    r0 = '0;
    r1 = '0;
    expected = '0;
    repeat (3) @(posedge clk);
    #1;
    check_outputs();
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 40000; cycle++) begin
      int density;
      density = (cycle / 5000) % 4;
      adv = ($urandom_range(99) < 70);
      r0_valid = ($urandom_range(3) < density);
      r1_valid = ($urandom_range(3) < density);
      r0 = 24'($urandom());
      r1 = 24'($urandom());
      @(posedge clk);
      if (adv) begin
        reference_step();
        steps++;
      end
      #1;
      check_outputs();
    end
    if (errors == 0) $display("PASS str_align_tb, %0d steps, %0d symbols", steps, symbols);
    else $fatal(1, "FAIL str_align_tb: %0d errors", errors);
    $finish;
  end

endmodule
