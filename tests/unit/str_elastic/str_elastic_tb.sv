// Unit test of the elastic buffer: order, room rule, overflow, hold and sustained steps.
`timescale 1ns/1ps
module str_elastic_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        smp_valid;
  logic [47:0] smp_data;
  logic        hold;
  logic        adv;
  logic [47:0] pair;
  logic        overflow;

  always #5 clk = ~clk;

  str_elastic u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .hold      (hold),
    .adv       (adv),
    .pair      (pair),
    .overflow  (overflow)
  );

  // REFERENCE
  logic [47:0] accepted [$];
  int          waiting = 0;
  int          errors = 0;
  int          steps = 0;
  int          drops = 0;
  int          counter = 0;
  logic        hold_before = 1'b0;
  logic        drop_before = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors < 10) $error("%s", what);
  endtask

  // Checks the outputs of this cycle, then applies the rule to the inputs of this cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      accepted.delete();
      waiting = 0;
      hold_before = 1'b0;
      drop_before = 1'b0;
    end else begin
      if (overflow !== drop_before) fail($sformatf("overflow %b, expected %b", overflow, drop_before));
      if (adv && hold_before) fail("step taken in the cycle after hold");
      if (adv) begin
        if (accepted.size() == 0) begin
          fail("step without an accepted pair");
        end else begin
          if (pair !== accepted[0]) fail($sformatf("step %0d: pair %h, expected %h", steps, pair, accepted[0]));
          void'(accepted.pop_front());
        end
        steps++;
      end
      drop_before = smp_valid && (waiting == 128);
      if (smp_valid && waiting < 128) accepted.push_back(smp_data);
      if (drop_before) drops++;
      waiting = waiting + ((smp_valid && waiting < 128) ? 1 : 0) - (adv ? 1 : 0);
      hold_before = hold;
    end
  end

  // FETCH RULE
  // The fetch reads one pair a cycle. It keeps up because two waiting pairs never meet room for two in the window.
  int backlog_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.total > 3'd4) fail($sformatf("window and flight hold %0d pairs", u_dut.total));
      if (u_dut.stored >= 8'd2) begin
        backlog_cycles++;
        if (u_dut.space >= 3'd2) fail($sformatf("%0d pairs stored with room for %0d in the window", u_dut.stored, u_dut.space));
      end
    end
  end

  // STIMULUS
  task automatic drive(input int cycles, input int valid_percent, input int hold_percent);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      smp_valid = ($urandom_range(99) < valid_percent);
      smp_data = {24'($urandom()), 24'(counter)};
      counter++;
      hold = ($urandom_range(99) < hold_percent);
    end
  endtask

  task automatic sustained(input int cycles);
    int first;
    drive(200, 0, 0);
    drive(100, 100, 0);
    first = steps;
    drive(cycles, 100, 0);
    if (steps - first != cycles) fail($sformatf("%0d steps in %0d cycles of continuous pairs", steps - first, cycles));
  endtask

  initial begin
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    hold = 1'b0;
    drive(4, 100, 0);
    @(negedge clk);
    rst_n = 1'b1;

    sustained(3000);
    drive(5000, 60, 10);
    drive(400, 100, 100);
    drive(50, 100, 0);
    drive(300, 100, 100);
    drive(3000, 100, 30);
    drive(2000, 100, 60);
    drive(2000, 40, 0);
    sustained(2000);
    drive(3000, 90, 5);

    // Reset in mid-traffic, pairs during reset ignored
    @(negedge clk);
    rst_n = 1'b0;
    drive(5, 100, 0);
    @(negedge clk);
    rst_n = 1'b1;
    drive(4000, 80, 20);
    drive(300, 0, 0);
    if (accepted.size() != 0) fail($sformatf("%0d pairs never stepped", accepted.size()));

    $display("steps %0d drops %0d", steps, drops);
    if (drops == 0) fail("overflow never exercised");
    if (backlog_cycles == 0) fail("fetch rule never exercised with two pairs stored");
    if (errors == 0) $display("PASS str_elastic_tb");
    else $fatal(1, "FAIL str_elastic_tb: %0d errors", errors);
    $finish;
  end

endmodule
