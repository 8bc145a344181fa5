// Unit test of the credit link with four merge buffers and a decoder model.
`timescale 1ns/1ps
module str_link_tb;

  localparam int Slots = 24;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              scan_en;
  logic [3:0]        enable;
  logic [15:0]       weight;
  logic [3:0]        sym_valid;
  logic [3:0][31:0]  sym_data;
  logic [3:0]        pop;
  logic [3:0]        beat_added;
  logic [3:0]        beat_valid;
  logic [3:0][127:0] beat_data;
  logic [3:0]        merge_overflow;
  logic [3:0]        sent;
  logic [3:0][6:0]   credits;
  logic              dec_valid;
  logic [1:0]        dec_carrier;
  logic [127:0]      dec_data;
  logic              dec_ready;
  logic [3:0]        dec_credit;

  always #5 clk = ~clk;

  for (genvar c = 0; c < 4; c++) begin : g_merge
    str_merge u_merge (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (enable[c]),
      .sym_valid  (sym_valid[c]),
      .sym_data   (sym_data[c]),
      .pop        (pop[c]),
      .beat_added (beat_added[c]),
      .beat_valid (beat_valid[c]),
      .beat_data  (beat_data[c]),
      .overflow   (merge_overflow[c])
    );
  end

  str_link u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .weight      (weight),
    .beat_added  (beat_added),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .pop         (pop),
    .sent        (sent),
    .credits     (credits),
    .dec_valid   (dec_valid),
    .dec_carrier (dec_carrier),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready),
    .dec_credit  (dec_credit)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  // SYMBOL SOURCES
  // Each symbol carries its carrier in bits 31:30 and a sequence number below.
  int          source_percent [4];
  int unsigned next_sequence [4];
  logic [31:0] expected [4][$];
  bit          flushing [4];

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      sym_valid[c] = (rst_n === 1'b1) && ($urandom_range(99) < source_percent[c]);
      sym_data[c] = {2'(c), 30'(next_sequence[c])};
      if (sym_valid[c]) begin
        next_sequence[c]++;
        if (enable[c] && !flushing[c]) expected[c].push_back(sym_data[c]);
      end
    end
  end

  // DECODER MODEL
  int   slots_used [4];
  int   credits_unused [4];
  int   drain_percent;
  bit   credit_hold = 1'b0;
  bit   manual = 1'b0;
  logic [3:0] manual_credit = '0;
  int   beats_received [4];
  int   beats_total = 0;
  int   idle_cycles = 0;
  logic [1:0] carrier_log [$];
  bit   log_on = 1'b0;

  always @(negedge clk) begin
    // Beat of this cycle
    if (dec_valid === 1'b1) begin
      int c;
      c = int'(dec_carrier);
      beats_total++;
      beats_received[c]++;
      if (log_on) carrier_log.push_back(dec_carrier);
      if (credits_unused[c] == 0) fail($sformatf("beat of carrier %0d without a credit", c));
      else credits_unused[c]--;
      slots_used[c]++;
      for (int s = 0; s < 4; s++) begin
        if (expected[c].size() == 0) begin
          fail($sformatf("unexpected beat of carrier %0d", c));
        end else begin
          logic [31:0] want;
          want = expected[c].pop_front();
          if (dec_data[32*s +: 32] !== want) begin
            fail($sformatf("carrier %0d symbol %0d is %h, expected %h", c, s, dec_data[32*s +: 32], want));
          end
        end
      end
    end else if (log_on) begin
      idle_cycles++;
    end

    // Credits and draining
    for (int c = 0; c < 4; c++) begin
      if (slots_used[c] > 0 && $urandom_range(99) < drain_percent) slots_used[c]--;
      if (dec_ready !== 1'b1) begin
        credits_unused[c] = 0;
        dec_credit[c] = 1'b0;
      end else if (manual) begin
        dec_credit[c] = manual_credit[c];
        if (dec_credit[c]) credits_unused[c]++;
      end else if (credit_hold) begin
        dec_credit[c] = 1'b0;
      end else begin
        dec_credit[c] = (Slots - slots_used[c] - credits_unused[c]) > 0;
        if (dec_credit[c]) credits_unused[c]++;
      end
    end
  end

  // HELPERS
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The sources pause around the reset, as partitions give no symbol right after one.
  task automatic reset_all(input int cycles);
    int saved [4];
    saved = source_percent;
    set_sources(0, 0, 0, 0);
    @(negedge clk);
    rst_n = 1'b0;
    idle(cycles);
    for (int c = 0; c < 4; c++) expected[c].delete();
    if (credits != '0) fail("credit counters not cleared by reset");
    if (dec_ready !== 1'b0 || dec_valid !== 1'b0) fail("dec_ready or dec_valid high in reset");
    rst_n = 1'b1;
    idle(4);
    source_percent = saved;
  endtask

  task automatic wait_drained();
    int guard = 0;
    while (guard < 20000) begin
      bit empty = 1'b1;
      for (int c = 0; c < 4; c++) if (expected[c].size() >= 4) empty = 1'b0;
      if (empty) break;
      idle(1);
      guard++;
    end
    idle(20);
  endtask

  task automatic set_sources(input int p0, input int p1, input int p2, input int p3);
    source_percent[0] = p0;
    source_percent[1] = p1;
    source_percent[2] = p2;
    source_percent[3] = p3;
  endtask

  function automatic logic [1:0] order_at(input int index, input logic [15:0] w);
    int position = 0;
    int total = 0;
    int run [4];
    for (int c = 0; c < 4; c++) begin
      run[c] = (w[4*c +: 4] == 0) ? 1 : int'(w[4*c +: 4]);
      total += run[c];
    end
    position = index % total;
    for (int c = 0; c < 4; c++) begin
      if (position < run[c]) return 2'(c);
      position -= run[c];
    end
    return 2'd0;
  endfunction

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    enable = '0;
    weight = 16'h1111;
    set_sources(0, 0, 0, 0);
    drain_percent = 100;
    dec_credit = '0;
    for (int c = 0; c < 4; c++) begin
      next_sequence[c] = 0;
      flushing[c] = 1'b0;
      slots_used[c] = 0;
      credits_unused[c] = 0;
      beats_received[c] = 0;
    end
    idle(4);
    if (dec_ready !== 1'b0) fail("dec_ready high in reset");
    rst_n = 1'b1;
    idle(1);
    if (dec_ready !== 1'b1) fail("dec_ready did not rise one cycle after reset");
    enable = 4'hf;
    idle(4);

    // WEIGHTED ORDER UNDER FULL LOAD
    // Every merge buffer is filled first, with the credits held back, so all four carriers stay eligible
    // and the link must send a beat in every cycle in the weighted order.
    weight = 16'h3120;
    drain_percent = 100;
    credit_hold = 1'b1;
    set_sources(100, 100, 100, 100);
    idle(320);
    set_sources(0, 0, 0, 0);
    credit_hold = 1'b0;
    idle(12);
    log_on = 1'b1;
    idle(60);
    log_on = 1'b0;
    if (idle_cycles != 0) fail($sformatf("%0d idle cycles under full load", idle_cycles));
    begin
      automatic int start = -1;
      for (int i = 0; i < 8 && start < 0; i++) begin
        automatic bit match = 1'b1;
        for (int k = 0; k < 40; k++) if (carrier_log[i + k] != order_at(k, weight)) match = 1'b0;
        if (match) start = i;
      end
      if (start < 0) fail("grant order under full load does not follow the weights");
    end
    wait_drained();

    // RANDOM TRAFFIC
    for (int round = 0; round < 6; round++) begin
      weight = 16'($urandom());
      drain_percent = $urandom_range(20, 100);
      set_sources($urandom_range(0, 30), $urandom_range(0, 30), $urandom_range(0, 30), $urandom_range(0, 30));
      idle(1500);
    end
    set_sources(0, 0, 0, 0);
    drain_percent = 100;
    wait_drained();
    for (int c = 0; c < 4; c++) begin
      if (expected[c].size() >= 4) fail($sformatf("carrier %0d holds %0d symbols after draining", c, expected[c].size()));
      if (int'(credits[c]) != credits_unused[c]) fail($sformatf("carrier %0d counter %0d, decoder gave %0d", c, credits[c], credits_unused[c]));
    end

    // DISABLE DURING A STREAM OF GRANTS
    // Carrier 2 alone is granted in every cycle, so its enable falls in the cycle of a grant. Its merge
    // buffer is filled beyond the credits that the link already holds.
    set_sources(0, 0, 100, 0);
    credit_hold = 1'b1;
    idle(300);
    set_sources(0, 0, 0, 0);
    credit_hold = 1'b0;
    idle(10);
    if (pop[2] !== 1'b1) fail("carrier 2 is not being granted");
    enable[2] = 1'b0;
    flushing[2] = 1'b1;
    idle(40);
    expected[2].delete();
    flushing[2] = 1'b0;
    enable[2] = 1'b1;
    idle(10);

    // DISABLE IN MID TRAFFIC
    // Beats that are granted before enable falls still arrive in order; the rest are dropped.
    weight = 16'h2222;
    drain_percent = 60;
    set_sources(25, 25, 25, 25);
    idle(300);
    @(negedge clk);
    enable[2] = 1'b0;
    flushing[2] = 1'b1;
    idle(300);
    expected[2].delete();
    flushing[2] = 1'b0;
    if (credits[2] == 0) fail("credits of a disabled carrier were cleared");
    // A partition gives no symbol until well after its enable rises, so none is offered around the edge.
    source_percent[2] = 0;
    idle(2);
    enable[2] = 1'b1;
    idle(4);
    source_percent[2] = 25;
    idle(600);
    set_sources(0, 0, 0, 0);
    drain_percent = 100;
    wait_drained();

    // CORE RESET IN MID TRAFFIC
    set_sources(25, 25, 25, 25);
    drain_percent = 50;
    idle(400);
    reset_all(20);
    idle(800);
    set_sources(0, 0, 0, 0);
    drain_percent = 100;
    wait_drained();

    // A RUN ENDS WITH AN IDLE CYCLE
    // Carrier 0 takes two of its four beats and runs out of credits. When both carriers get a credit in
    // the same cycle, the grant goes to carrier 1 first.
    reset_all(20);
    enable = 4'b0011;
    weight = 16'h0044;
    manual = 1'b1;
    idle(4);
    set_sources(100, 100, 0, 0);
    idle(40);
    set_sources(0, 0, 0, 0);
    idle(10);
    manual_credit = 4'b0001;
    idle(2);
    manual_credit = 4'b0000;
    idle(30);
    carrier_log.delete();
    log_on = 1'b1;
    manual_credit = 4'b0011;
    idle(1);
    manual_credit = 4'b0000;
    idle(20);
    log_on = 1'b0;
    if (carrier_log.size() != 2) fail($sformatf("%0d beats after the idle cycle, expected 2", carrier_log.size()));
    else if (carrier_log[0] != 2'd1 || carrier_log[1] != 2'd0) begin
      fail("the holder kept its run across an idle cycle");
    end
    manual = 1'b0;
    drain_percent = 100;
    wait_drained();

    // CREDIT LIMITS
    // Pulses while dec_ready is low are ignored, and a counter at 127 takes no more.
    enable = '0;
    idle(10);
    @(negedge clk);
    rst_n = 1'b0;
    idle(2);
    force dec_credit = 4'b0100;
    idle(10);
    release dec_credit;
    rst_n = 1'b1;
    idle(1);
    if (credits != '0) fail("credits counted while dec_ready was low");
    force dec_credit = 4'b0001;
    idle(140);
    release dec_credit;
    idle(4);
    if (credits[0] != 7'd127) fail($sformatf("counter at %0d after 140 credits, expected 127", credits[0]));

    $display("str_link: %0d beats checked", beats_total);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5_000_000;
    $error("watchdog");
    $finish;
  end

endmodule
