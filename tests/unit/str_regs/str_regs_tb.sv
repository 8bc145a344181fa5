// Unit test of the register port: top registers, carrier accesses and resets during transfers.
`timescale 1ns/1ps
module str_regs_tb;

  logic             clk = 1'b0;
  logic             reg_clk = 1'b0;
  logic             rst_n_async;
  logic             reg_rst_n_async;
  logic             core_reset_n;
  logic             port_reset_n;
  logic             register_reset_n;
  logic             scan_en;
  logic             reg_req;
  logic             reg_we;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [3:0]       cfg_req;
  logic             cfg_we;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       enable;
  logic [15:0]      weight;
  logic [3:0]       merge_overflow;
  logic [3:0]       beat_sent;
  logic [3:0][6:0]  credits;

  always #0.3545 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // RESETS AS THE TOP MAKES THEM
  logic core_reset_sync_n;
  logic port_reset_sync_n;
  logic register_reset_sync_n;
  logic core_register_reset_n;

  str_reset_sync u_core_sync (.clk(clk), .rst_n_async(rst_n_async), .test_mode(1'b0), .rst_n_sync(core_reset_sync_n));
  str_reset_sync u_port_sync (.clk(clk), .rst_n_async(reg_rst_n_async), .test_mode(1'b0), .rst_n_sync(port_reset_sync_n));
  str_reset_sync u_register_sync (.clk(reg_clk), .rst_n_async(reg_rst_n_async), .test_mode(1'b0), .rst_n_sync(register_reset_sync_n));
  str_reset_sync u_core_register_sync (.clk(reg_clk), .rst_n_async(rst_n_async), .test_mode(1'b0), .rst_n_sync(core_register_reset_n));

  always @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
    port_reset_n <= port_reset_sync_n;
  end

  always @(posedge reg_clk) register_reset_n <= register_reset_sync_n;

  str_regs u_dut (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (port_reset_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_reset_n),
    .core_rst_reg_n (core_register_reset_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .enable         (enable),
    .weight         (weight),
    .merge_overflow (merge_overflow),
    .beat_sent      (beat_sent),
    .credits        (credits)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  // PARTITION MODELS
  // Each answers two cycles after a request. Its reset lags the top's leaf by three stages, so a request
  // right after a core reset finds it still in reset and gets no answer.
  logic [2:0]  partition_reset_q;
  logic [31:0] partition_store [4][256];
  logic [3:0]  stage_q;
  logic [3:0]  stage_we_q;
  logic [3:0][7:0]  stage_addr_q;
  int          requests [4];

  function automatic logic [31:0] reset_value(input int c, input int offset);
    return 32'hc000_0000 | (c << 16) | offset;
  endfunction

  always @(posedge clk) partition_reset_q <= {partition_reset_q[1:0], core_reset_n};

  for (genvar c = 0; c < 4; c++) begin : g_partition
    always @(posedge clk) begin
      if (!partition_reset_q[2]) begin
        for (int a = 0; a < 256; a++) partition_store[c][a] <= reset_value(c, a);
        stage_q[c] <= 1'b0;
        cfg_ack[c] <= 1'b0;
        cfg_rdata[c] <= 'x;
      end else begin
        stage_q[c] <= cfg_req[c];
        cfg_ack[c] <= stage_q[c];
        cfg_rdata[c] <= stage_q[c] ? (stage_we_q[c] ? 32'd0 : partition_store[c][stage_addr_q[c]]) : 'x;
        if (cfg_req[c]) begin
          requests[c]++;
          stage_we_q[c] <= cfg_we;
          stage_addr_q[c] <= cfg_addr;
          if (cfg_we) partition_store[c][cfg_addr] <= cfg_wdata;
        end
      end
    end
  end

  // An access that reg_ack answers after rst_n falls acts on the registers as they are after the reset: a
  // read returns the reset value and a write is in force. One answered before it reads the old value.
  realtime answered_at;
  realtime reset_at;
  int      before_reset = 0;
  int      after_reset = 0;

  always @(posedge reg_ack) answered_at = $realtime;
  always @(negedge rst_n_async) reset_at = $realtime;

  // REQUESTER
  logic [31:0] read_value;
  bit          hung;
  logic [11:0] empty_addresses [8] = '{12'h009, 12'h00c, 12'h0ff, 12'h100, 12'h1ff, 12'h3ff, 12'h800, 12'hfff};

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int guard = 0;
    hung = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1 && guard < 400) begin
      @(negedge reg_clk);
      guard++;
    end
    read_value = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    while (reg_ack !== 1'b0 && guard < 400) begin
      @(negedge reg_clk);
      guard++;
    end
    if (guard >= 400) begin
      hung = 1'b1;
      fail($sformatf("access to %h hung", address));
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    access(1'b1, address, data);
    if (read_value !== 32'd0) fail($sformatf("write to %h read back %h, expected 0", address, read_value));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want);
    access(1'b0, address, '0);
    if (read_value !== want) fail($sformatf("read of %h gave %h, expected %h", address, read_value, want));
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n_async = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n_async = 1'b1;
  endtask

  task automatic register_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n_async = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n_async = 1'b1;
  endtask

  task automatic pulse_beats(input int carrier, input int count);
    repeat (count) begin
      @(negedge clk);
      beat_sent[carrier] = 1'b1;
      @(negedge clk);
      beat_sent[carrier] = 1'b0;
    end
  endtask

  initial begin
    rst_n_async = 1'b0;
    reg_rst_n_async = 1'b0;
    scan_en = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    merge_overflow = '0;
    beat_sent = '0;
    credits = '0;
    for (int c = 0; c < 4; c++) requests[c] = 0;
    repeat (10) @(negedge reg_clk);
    rst_n_async = 1'b1;
    reg_rst_n_async = 1'b1;
    if (reg_ack !== 1'b0) fail("reg_ack high after reset");

    // TOP REGISTERS
    expect_read(12'h000, 32'h5354_5201);
    expect_read(12'h001, 32'd0);
    expect_read(12'h002, 32'h1111);
    expect_read(12'h003, 32'd0);
    write_word(12'h001, 32'hffff_fff5);
    expect_read(12'h001, 32'h5);
    if (enable !== 4'h5) fail("enable output differs from ENABLE");
    write_word(12'h002, 32'hdead_3f20);
    expect_read(12'h002, 32'h3f20);
    if (weight !== 16'h3f20) fail("weight output differs from WEIGHT");
    write_word(12'h000, 32'h0);
    expect_read(12'h000, 32'h5354_5201);

    // ADDRESSES WITHOUT A REGISTER
    foreach (empty_addresses[i]) begin
      write_word(empty_addresses[i], 32'hffff_ffff);
      expect_read(empty_addresses[i], 32'd0);
    end
    expect_read(12'h001, 32'h5);
    if (requests[0] + requests[1] + requests[2] + requests[3] != 0) fail("a carrier was asked for a top address");

    // STATUS INPUTS
    pulse_beats(2, 37);
    pulse_beats(0, 3);
    expect_read(12'h006, 32'd37);
    expect_read(12'h004, 32'd3);
    expect_read(12'h005, 32'd0);
    credits[0] = 7'd127;
    credits[1] = 7'd1;
    credits[2] = 7'd64;
    credits[3] = 7'd5;
    expect_read(12'h008, 32'h0540_017f);
    @(negedge clk);
    merge_overflow = 4'b1010;
    @(negedge clk);
    merge_overflow = 4'b0000;
    expect_read(12'h003, 32'ha);
    write_word(12'h003, 32'h2);
    expect_read(12'h003, 32'h8);
    // A clear that meets a new overflow leaves the flag set.
    merge_overflow = 4'b1000;
    write_word(12'h003, 32'hf);
    merge_overflow = 4'b0000;
    expect_read(12'h003, 32'h8);
    write_word(12'h003, 32'h8);
    expect_read(12'h003, 32'h0);

    // CARRIER ACCESSES
    for (int c = 0; c < 4; c++) begin
      expect_read(12'h400 + 12'(c * 256) + 12'h21, reset_value(c, 8'h21));
      write_word(12'h400 + 12'(c * 256) + 12'h05, 32'h1234_0000 + c);
    end
    for (int c = 0; c < 4; c++) expect_read(12'h400 + 12'(c * 256) + 12'h05, 32'h1234_0000 + c);
    expect_read(12'h7ff, reset_value(3, 8'hff));

    // CORE RESET IN EACH CYCLE OF A CARRIER READ
    // The read is answered before the reset with the old value, or after it with the value after reset.
    // The sweep runs past the answer, which comes about 80 core cycles after the request.
    for (int offset = 0; offset < 130; offset++) begin
      write_word(12'h512, 32'h5a5a_0000 + offset);
      fork
        access(1'b0, 12'h512, '0);
        begin
          repeat (offset) @(negedge clk);
          core_reset(32);
        end
      join
      if (read_value === 32'h5a5a_0000 + offset) begin
        before_reset++;
        if (answered_at > reset_at) fail($sformatf("read with a core reset at %0d took the value from before it", offset));
      end else if (read_value === reset_value(1, 8'h12)) begin
        after_reset++;
        if (answered_at < reset_at) fail($sformatf("read with a core reset at %0d was answered before it with the reset value", offset));
      end else begin
        fail($sformatf("read with a core reset at %0d gave %h", offset, read_value));
      end
      repeat (40) @(negedge clk);
    end
    $display("str_regs: %0d reads ended before the core reset and %0d after it", before_reset, after_reset);
    if (before_reset == 0 || after_reset == 0) fail("the reset sweep missed one of the outcomes");

    // CORE RESET IN EACH CYCLE OF A TOP WRITE
    // A write answered after the reset fell is in force; one answered before it may be cleared.
    for (int offset = 0; offset < 130; offset++) begin
      realtime write_answered_at;
      fork
        write_word(12'h002, 32'h0000_2468);
        begin
          repeat (offset) @(negedge clk);
          core_reset(32);
        end
      join
      write_answered_at = answered_at;
      repeat (40) @(negedge clk);
      access(1'b0, 12'h002, '0);
      if (read_value !== 32'h2468 && (read_value !== 32'h1111 || write_answered_at > reset_at))
        fail($sformatf("top write with a core reset at %0d gave %h", offset, read_value));
      access(1'b1, 12'h002, 32'h0000_1111);
    end

    // AN ACCESS DURING A CORE RESET WAITS FOR IT
    fork
      core_reset(200);
      begin
        repeat (20) @(negedge clk);
        write_word(12'h001, 32'h3);
      end
    join
    expect_read(12'h001, 32'h3);
    write_word(12'h622, 32'h77);
    fork
      core_reset(200);
      begin
        repeat (20) @(negedge clk);
        expect_read(12'h622, reset_value(2, 8'h22));
      end
    join

    // FIRST CYCLE AFTER A CORE RESET
    core_reset(32);
    expect_read(12'h000, 32'h5354_5201);
    core_reset(32);
    expect_read(12'h433, reset_value(0, 8'h33));
    write_word(12'h001, 32'h3);

    // REGISTER RESET IN EACH CYCLE OF A TRANSFER
    // The access is abandoned, and the next one completes normally.
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          @(negedge reg_clk);
          reg_req = 1'b1;
          reg_we = offset[0];
          reg_addr = offset[1] ? 12'h501 : 12'h002;
          reg_wdata = 32'h9999;
          repeat (offset) @(negedge reg_clk);
          reg_req = 1'b0;
        end
        begin
          repeat (offset) @(negedge reg_clk);
          register_reset(8);
          if (reg_ack !== 1'b0) fail("reg_ack high after a register reset");
        end
      join
      expect_read(12'h000, 32'h5354_5201);
      write_word(12'h502, 32'h4321 + offset);
      expect_read(12'h502, 32'h4321 + offset);
    end

    // FIRST CYCLE AFTER A REGISTER RESET
    register_reset(8);
    expect_read(12'h001, 32'h3);

    // REGISTER RESET ACROSS A HELD READ
    // The reset falls in each core cycle from the request to the acknowledge, and the requester holds the
    // read until it is answered. An acknowledge during the reset or after it must carry the right data.
    for (int offset = 0; offset < 100; offset++) begin
      for (int target = 0; target < 2; target++) begin
        fork
          access(1'b0, target == 0 ? 12'h001 : 12'h502, '0);
          begin
            @(negedge reg_clk);
            repeat (offset) @(negedge clk);
            reg_rst_n_async = 1'b0;
            repeat (8) @(negedge reg_clk);
            reg_rst_n_async = 1'b1;
          end
        join
        if (read_value !== (target == 0 ? 32'h3 : 32'h4321 + 11)) begin
          fail($sformatf("read of target %0d held across a register reset at %0d gave %h", target, offset, read_value));
        end
        repeat (3) @(negedge reg_clk);
      end
    end
    expect_read(12'h001, 32'h3);

    // BOTH RESETS TOGETHER
    fork
      register_reset(8);
      core_reset(120);
    join
    expect_read(12'h001, 32'h0);
    expect_read(12'h502, reset_value(1, 8'h02));

    // BACK-TO-BACK ACCESSES
    // Two carrier writes back to back reach the carrier this far apart, which is how long a hold set and
    // cleared by two register writes lasts at the least: within the 123 cycles of hold that the elastic
    // buffer covers at one pair a cycle. The acknowledge comes within six register clock cycles of the
    // request.
    begin
      realtime request_at;
      realtime first_at;
      realtime spacing;
      fork
        begin
          @(posedge cfg_req[0]);
          first_at = $realtime;
          @(posedge cfg_req[0]);
          spacing = $realtime - first_at;
        end
        begin
          write_word(12'h405, 32'h1);
          write_word(12'h405, 32'h0);
        end
      join
      $display("str_regs: back-to-back carrier writes reach the carrier %0.1f ns (%0d core cycles) apart",
               spacing, $rtoi(spacing / 0.709 + 0.5));
      if (spacing > 123 * 0.709) fail("back-to-back writes reach the carrier more than 123 core cycles apart");
      fork
        access(1'b0, 12'h001, '0);
        begin
          @(posedge reg_req);
          request_at = $realtime;
        end
      join
      $display("str_regs: reg_ack rises %0.1f ns after reg_req", answered_at - request_at);
      if (answered_at - request_at > 60.0) fail("reg_ack came more than six register clock cycles after reg_req");
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2_000_000;
    $error("watchdog");
    $finish;
  end

endmodule
