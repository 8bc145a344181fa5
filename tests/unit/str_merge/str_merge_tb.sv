// Unit test of the merge buffer: packing, beat order, overflow, flush and a pop at the flush.
`timescale 1ns/1ps
module str_merge_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic         enable;
  logic         sym_valid;
  logic [31:0]  sym_data;
  logic         pop;
  logic         beat_added;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         overflow;

  always #5 clk = ~clk;

  str_merge u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .pop        (pop),
    .beat_added (beat_added),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .overflow   (overflow)
  );

  // MONITORS
  int          errors = 0;
  int          beats_added = 0;
  int          drops = 0;
  int          pops = 0;
  int          beats_seen = 0;
  logic [31:0] expected [$];
  logic [3:0]  pop_history;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      pop_history <= {pop_history[2:0], pop};
      if (beat_added) beats_added++;
      if (overflow) drops++;
      if (pop) pops++;
      if (beat_valid !== pop_history[2]) fail("beat_valid is not three cycles after pop");
      if (beat_valid === 1'b1) begin
        logic [127:0] want;
        beats_seen++;
        if (expected.size() < 4) begin
          fail("beat with fewer than four symbols expected");
        end else begin
          for (int s = 0; s < 4; s++) want[32*s +: 32] = expected.pop_front();
          if (beat_data !== want) fail($sformatf("beat %0d is %h, expected %h", beats_seen, beat_data, want));
        end
      end
    end else begin
      pop_history <= '0;
    end
  end

  // STIMULUS HELPERS
  task automatic send(input int count, input int percent, input bit keep);
    int sent = 0;
    while (sent < count) begin
      @(negedge clk);
      sym_valid = ($urandom_range(99) < percent);
      if (sym_valid) begin
        sym_data = $urandom();
        if (keep) expected.push_back(sym_data);
        sent++;
      end
    end
    @(negedge clk);
    sym_valid = 1'b0;
  endtask

  task automatic pop_beats(input int count);
    repeat (count) begin
      @(negedge clk);
      pop = 1'b1;
    end
    @(negedge clk);
    pop = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Pops follow available beats at random in the steady test.
  bit pop_random = 1'b0;
  int pops_owed = 0;

  always @(negedge clk) begin
    if (pop_random) begin
      pop = (beats_added > pops_owed) && ($urandom_range(1) == 1);
      if (pop) pops_owed++;
    end
  end

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    enable = 1'b0;
    sym_valid = 1'b0;
    sym_data = '0;
    pop = 1'b0;
    idle(8);
    rst_n = 1'b1;
    idle(4);
    enable = 1'b1;
    idle(4);

    // STEADY FLOW
    pop_random = 1'b1;
    send(2000, 70, 1'b1);
    idle(40);
    pop_random = 1'b0;
    pop = 1'b0;
    idle(8);
    if (expected.size() != 0) fail($sformatf("%0d symbols left after the steady flow", expected.size()));
    if (drops != 0) fail("overflow in the steady flow");

    // OVERFLOW
    // Beats 0 to 127 fill the buffer, and the 88 symbols behind them are dropped.
    beats_added = 0;
    send(512, 100, 1'b1);
    send(88, 100, 1'b0);
    idle(4);
    if (drops != 88) fail($sformatf("%0d drops, expected 88", drops));
    if (beats_added != 128) fail($sformatf("%0d beats added at full, expected 128", beats_added));

    // ROOM AFTER ONE POP
    pop_beats(1);
    send(4, 100, 1'b1);
    send(1, 100, 1'b0);
    idle(4);
    if (drops != 89) fail($sformatf("%0d drops after one pop, expected 89", drops));
    pop_beats(128);
    if (expected.size() != 0) fail("symbols left after draining a full buffer");

    // FLUSH WITH A POP IN FLIGHT
    // The link grants for the last time in the cycle in which enable falls, so its pop arrives one cycle
    // later and must still read the oldest beat.
    send(6, 100, 1'b1);
    idle(4);
    @(negedge clk);
    enable = 1'b0;
    @(negedge clk);
    pop = 1'b1;
    @(negedge clk);
    pop = 1'b0;
    idle(8);
    void'(expected.pop_front());
    void'(expected.pop_front());
    if (expected.size() != 0) fail("partial beat not dropped");
    send(8, 100, 1'b0);
    idle(4);
    if (drops != 89) fail("a symbol offered while disabled counts as a drop");
    enable = 1'b1;
    idle(4);
    beats_added = 0;
    send(12, 50, 1'b1);
    idle(4);
    if (beats_added != 3) fail($sformatf("%0d beats after the flush, expected 3", beats_added));
    pop_beats(3);
    if (expected.size() != 0) fail("symbols left after the flush test");

    if (errors == 0) begin
      $display("str_merge: %0d beats checked", beats_seen);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $error("watchdog");
    $finish;
  end

endmodule
