// Unit test of the top's own logic around stand-in carriers: wiring, resets, link and register port.
`timescale 1ns/1ps
module str_top_tb;

  localparam int Slots = 32;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic [3:0]   chn_valid;
  logic [191:0] chn_data;
  logic         dec_valid;
  logic [1:0]   dec_carrier;
  logic [127:0] dec_data;
  logic         dec_ready;
  logic [3:0]   dec_credit;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  always #0.3545 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  str_top u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .chn_valid   (chn_valid),
    .chn_data    (chn_data),
    .dec_valid   (dec_valid),
    .dec_carrier (dec_carrier),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready),
    .dec_credit  (dec_credit),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  // SAMPLE SOURCES
  // A stand-in carrier turns the low 32 bits of each pair into a symbol.
  int          source_percent [4] = '{0, 0, 0, 0};
  int unsigned next_sequence [4];
  logic [31:0] expected [4][$];

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      chn_valid[c] = ($urandom_range(99) < source_percent[c]);
      chn_data[48*c +: 48] = {16'hffff, 2'(c), 30'(next_sequence[c])};
      if (chn_valid[c]) begin
        expected[c].push_back(chn_data[48*c +: 32]);
        next_sequence[c]++;
      end
    end
  end

  // DECODER MODEL
  int slots_used [4];
  int credits_unused [4];
  int beats_received [4];
  bit credit_hold = 1'b0;

  always @(negedge clk) begin
    if (dec_valid === 1'b1) begin
      int c;
      c = int'(dec_carrier);
      beats_received[c]++;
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
    end
    for (int c = 0; c < 4; c++) begin
      if (slots_used[c] > 0 && $urandom_range(1) == 1) slots_used[c]--;
      if (dec_ready !== 1'b1) begin
        credits_unused[c] = 0;
        dec_credit[c] = 1'b0;
      end else begin
        dec_credit[c] = !credit_hold && (Slots - slots_used[c] - credits_unused[c]) > 0;
        if (dec_credit[c]) credits_unused[c]++;
      end
    end
  end

  // REQUESTER
  logic [31:0] read_value;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int guard = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1 && guard < 2000) begin
      @(negedge reg_clk);
      guard++;
    end
    read_value = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && guard < 2000) begin
      @(negedge reg_clk);
      guard++;
    end
    if (guard >= 2000) fail($sformatf("access to %h hung", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want);
    access(1'b0, address, '0);
    if (read_value !== want) fail($sformatf("read of %h gave %h, expected %h", address, read_value, want));
  endtask

  task automatic sources(input int percent);
    for (int c = 0; c < 4; c++) source_percent[c] = percent;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    int guard = 0;
    sources(0);
    while (guard < 20000) begin
      bit empty = 1'b1;
      for (int c = 0; c < 4; c++) if (expected[c].size() >= 4) empty = 1'b0;
      if (empty) break;
      idle(1);
      guard++;
    end
    idle(40);
    for (int c = 0; c < 4; c++) begin
      if (expected[c].size() >= 4) fail($sformatf("carrier %0d not drained", c));
    end
  endtask

  // Cycles from a reset edge at the port to a dec_ready edge.
  task automatic measure_ready(input logic level, output int cycles);
    cycles = 0;
    while (dec_ready !== level && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  int cycles;

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    dec_credit = '0;
    for (int c = 0; c < 4; c++) begin
      next_sequence[c] = 0;
      slots_used[c] = 0;
      credits_unused[c] = 0;
      beats_received[c] = 0;
    end
    repeat (10) @(negedge reg_clk);
    if (dec_ready !== 1'b0 || dec_valid !== 1'b0) fail("dec_ready or dec_valid high in reset");
    if (reg_ack !== 1'b0) fail("reg_ack high in reset");
    if (scan_out[71:64] !== 8'd0) fail("top scan outputs not tied low");
    if (scan_out[63:0] !== scan_in[63:0]) fail("partition scan chains not wired in order");
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    measure_ready(1'b1, cycles);
    if (cycles > 16) fail($sformatf("dec_ready rose %0d cycles after reset", cycles));

    // REGISTERS THROUGH THE TOP
    expect_read(12'h000, 32'h5354_5201);
    expect_read(12'h002, 32'h1111);
    expect_read(12'h6a7, 32'h0bad_00a7);
    access(1'b1, 12'h6a7, 32'h1357);
    expect_read(12'h6a7, 32'h1357);
    expect_read(12'h5a7, 32'h0bad_00a7);
    access(1'b1, 12'h001, 32'hf);

    // TRAFFIC ON ALL CARRIERS
    idle(20);
    sources(20);
    idle(3000);
    drain();
    for (int c = 0; c < 4; c++) expect_read(12'h004 + 12'(c), beats_received[c]);
    expect_read(12'h008, {1'b0, 7'(credits_unused[3]), 1'b0, 7'(credits_unused[2]),
                          1'b0, 7'(credits_unused[1]), 1'b0, 7'(credits_unused[0])});
    expect_read(12'h003, 32'h0);

    // MERGE OVERFLOW
    // With credits held back, carrier 1 offers more than its credits and 512 symbols. Disabling it then
    // drops what is left, and the symbols it was offered are no longer expected.
    credit_hold = 1'b1;
    idle(100);
    source_percent[1] = 100;
    idle(800);
    source_percent[1] = 0;
    idle(20);
    expect_read(12'h003, 32'h2);
    access(1'b1, 12'h001, 32'hd);
    idle(20);
    expected[1].delete();
    access(1'b1, 12'h003, 32'h2);
    expect_read(12'h003, 32'h0);
    access(1'b1, 12'h001, 32'hf);
    credit_hold = 1'b0;
    idle(200);
    sources(20);
    idle(1000);
    drain();

    // CORE RESET ALONE IN MID TRAFFIC
    // dec_ready falls soon after rst_n, and an access made during the reset completes after it.
    sources(20);
    idle(500);
    sources(0);
    @(negedge clk);
    rst_n = 1'b0;
    measure_ready(1'b0, cycles);
    if (cycles > 8) fail($sformatf("dec_ready fell %0d cycles after rst_n", cycles));
    for (int c = 0; c < 4; c++) expected[c].delete();
    fork
      begin
        idle(60);
        rst_n = 1'b1;
        measure_ready(1'b1, cycles);
        if (cycles > 16) fail($sformatf("dec_ready rose %0d cycles after rst_n", cycles));
      end
      expect_read(12'h001, 32'h0);
    join
    access(1'b1, 12'h001, 32'hf);
    idle(20);
    sources(20);
    idle(1000);
    drain();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #3_000_000;
    $error("watchdog");
    $finish;
  end

endmodule
