`timescale 1ns/1ps

module str_xcheck_tb;

  localparam int CoreResetCycles = 32;      // minimum lengths from the interface specification
  localparam int PortResetCycles = 8;
  localparam int IdleCycles = 500;
  localparam int Allowance = 32;            // beat slots of each decoder
  localparam int ErrorsShown = 10;
  localparam logic [11:0] AddrEnable = 12'h001;
  localparam logic [11:0] AddrCarrier = 12'h400;
  localparam logic [7:0] RegStatus = 8'h20;
  localparam logic [7:0] RegSymbols = 8'h21;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #0.355 clk = 1'b1;
    #0.354 clk = 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      reg_clk = 1'b1;
      #5.0 reg_clk = 1'b0;
      #5.0;
    end
  end

  // PORTS
  // Every input but the resets and test controls starts unknown, and every register of the design too.
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [3:0]   chn_valid = 'x;
  logic [191:0] chn_data = 'x;
  logic         dec_valid;
  logic [1:0]   dec_carrier;
  logic [127:0] dec_data;
  logic         dec_ready;
  logic [3:0]   dec_credit = 'x;
  logic         reg_req = 1'bx;
  logic         reg_we = 1'bx;
  logic [11:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [71:0]  scan_out;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  // The partitions' outputs are taken at the top's nets that their instances drive.
  bit     checking = 1'b0;
  int     errors = 0;
  longint cycle = 0;
  longint symbols = 0;
  longint beats = 0;
  longint port_answers = 0;

  function automatic void unknown(string name, logic [3:0] value);
    errors++;
    if (errors <= ErrorsShown) $error("cycle %0d: %s is %b", cycle, name, value);
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(dec_valid)) unknown("dec_valid", 4'(dec_valid));
      if ($isunknown(dec_carrier)) unknown("dec_carrier", 4'(dec_carrier));
      if ($isunknown(dec_ready)) unknown("dec_ready", 4'(dec_ready));
      if ($isunknown(u_dut.sym_valid)) unknown("sym_valid of u_carrier3 to u_carrier0", u_dut.sym_valid);
      if ($isunknown(u_dut.cfg_ack)) unknown("cfg_ack of u_carrier3 to u_carrier0", u_dut.cfg_ack);
      if (u_dut.sym_valid !== '0) symbols++;
      if (dec_valid === 1'b1) beats++;
      if (u_dut.cfg_ack !== '0) port_answers++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) unknown("reg_ack", 4'(reg_ack));
  end

  // SIGNATURE OF THE DATA
  // Every symbol, beat and read folds into one word. A design whose reset clears all that reaches the
  // outputs gives the same word from every start state. Each clock has a word of its own, so that edges
  // of the two clocks at the same instant cannot change the order of folding.
  logic [63:0] core_signature = '0;
  logic [63:0] port_signature = '0;
  logic        reg_ack_seen = 1'b0;

  function automatic logic [63:0] fold(logic [63:0] word, logic [127:0] data);
    logic [63:0] mixed = {word[62:0], word[63] ^ word[62] ^ word[60] ^ word[59]};
    return mixed ^ data[63:0] ^ data[127:64];
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if (dec_valid === 1'b1) core_signature = fold(core_signature, dec_data ^ 128'(dec_carrier));
      for (int lane = 0; lane < 4; lane++) begin
        if (u_dut.sym_valid[lane] === 1'b1) begin
          core_signature = fold(core_signature, 128'(u_dut.sym_data[lane]) << (32 * lane));
        end
        if (u_dut.cfg_ack[lane] === 1'b1) core_signature = fold(core_signature, 128'(u_dut.cfg_rdata[lane]));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking && reg_ack === 1'b1 && !reg_ack_seen) port_signature = fold(port_signature, 128'(reg_rdata));
    reg_ack_seen = reg_ack === 1'b1;
  end

  // DECODER
  // Each decoder gives one credit for each free slot while dec_ready is high, takes them all back when it
  // falls, and frees a slot for each beat that it receives.
  int given [4] = '{default: 0};
  int used [4] = '{default: 0};

  always @(negedge clk) begin
    if (checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (dec_ready !== 1'b1) begin
          given[lane] = 0;
          used[lane] = 0;
          dec_credit[lane] <= 1'b0;
        end else begin
          if (dec_valid === 1'b1 && dec_carrier == lane) used[lane]++;
          if (given[lane] - used[lane] < Allowance) begin
            given[lane]++;
            dec_credit[lane] <= 1'b1;
          end else begin
            dec_credit[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // CASE FILES
  logic [39:0] cfg [0:64];
  logic [47:0] pairs [0:32768];
  int          carrier = 0;
  int          pair_count;
  int          cycles = 4000;
  string       case_dir;

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 64) $fatal(1, "no acknowledge for address %h", address);
      @(posedge reg_clk);
    end
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;
    for (int wait_cycles = 0; reg_ack !== 1'b0; wait_cycles++) begin
      if (wait_cycles > 64) $fatal(1, "acknowledge for address %h never falls", address);
      @(posedge reg_clk);
    end
  endtask

  // SEQUENCE
  logic [31:0] read_data;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=FOLDER");
    void'($value$plusargs("carrier=%d", carrier));
    void'($value$plusargs("cycles=%d", cycles));
    $readmemh({case_dir, "/cfg.hex"}, cfg);
    $readmemh({case_dir, "/smp.hex"}, pairs);
    if ($isunknown(cfg[0]) || $isunknown(pairs[0])) $fatal(1, "case %s cannot be read", case_dir);
    pair_count = int'(pairs[0]);

    // Both resets from time zero at their minimum lengths. The inputs turn idle halfway through the core
    // reset.
    repeat (CoreResetCycles / 2) @(posedge clk);
    #0.1;
    chn_valid = '0;
    chn_data = '0;
    dec_credit = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (CoreResetCycles / 2) @(posedge clk);
    #0.1 rst_n = 1'b1;
    wait (reg_clk == 1'b0);
    repeat (PortResetCycles) @(posedge reg_clk);
    #0.1 reg_rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    $display("resets ended at cycle %0d", cycle);

    // IDLE
    repeat (IdleCycles) @(posedge clk);

    // PROGRAMMING
    for (int entry = 1; entry <= int'(cfg[0]); entry++) begin
      reg_access(1'b1, AddrCarrier + 12'(carrier * 'h100) + 12'(cfg[entry][39:32]), cfg[entry][31:0], read_data);
    end
    reg_access(1'b1, AddrEnable, 32'(1 << carrier), read_data);
    $display("carrier %0d programmed from %s and enabled at cycle %0d", carrier, case_dir, cycle);

    // TRAFFIC
    fork
      begin
        for (int pair = 1; pair <= pair_count && pair <= cycles; pair++) begin
          @(negedge clk);
          chn_valid[carrier] = 1'b1;
          chn_data[48 * carrier +: 48] = pairs[pair];
        end
        @(negedge clk);
        chn_valid = '0;
      end
      begin
        repeat (cycles / 500) begin
          repeat (300) @(posedge clk);
          reg_access(1'b0, AddrCarrier + 12'(carrier * 'h100) + 12'(RegSymbols), '0, read_data);
          reg_access(1'b0, AddrCarrier + 12'(carrier * 'h100) + 12'(RegStatus), '0, read_data);
        end
      end
    join

    $display("FIGURE xcheck_cycles %0d", cycle);
    $display("FIGURE xcheck_symbols %0d", symbols);
    $display("FIGURE xcheck_beats %0d", beats);
    $display("FIGURE xcheck_signature %h", core_signature ^ {port_signature[31:0], port_signature[63:32]});
    if (symbols == 0 || beats == 0 || port_answers == 0) begin
      $error("the carrier never ran: %0d symbols, %0d beats, %0d answers of the configuration bus",
             symbols, beats, port_answers);
      errors++;
    end
    if (errors == 0) $display("XCHECK PASSED");
    else $display("XCHECK FAILED: %0d unknown control outputs or misses", errors);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

endmodule
