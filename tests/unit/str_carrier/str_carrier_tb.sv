// Carrier test against the model's case files, with sample gaps, hold and a disable in traffic.
`timescale 1ns/1ps
module str_carrier_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        enable;
  logic        smp_valid;
  logic [47:0] smp_data;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  always #5 clk = ~clk;

  str_carrier u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // CASE FILES
  localparam int MAX_ENTRIES = 65536;

  logic [39:0] cfg_file [MAX_ENTRIES];
  logic [47:0] pair_file [MAX_ENTRIES];
  logic [63:0] sym_file [MAX_ENTRIES];
  string       folder;
  int          gap_percent;
  int          hold_percent;
  int          restart_at;
  int          errors = 0;
  int          received = 0;
  int          expected_count;
  logic [31:0] ctrl_value;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $error("%s", what);
  endtask

  // SYMBOL CHECK
  // Control outputs are known from a few cycles after the reset on.
  int cycles_out_of_reset = 0;

  always @(posedge clk) begin
    cycles_out_of_reset = rst_n ? cycles_out_of_reset + 1 : 0;
    if (cycles_out_of_reset > 4 && $isunknown({sym_valid, cfg_ack})) fail("control output unknown");
    if (rst_n && enable) begin
      if (sym_valid === 1'b1) begin
        if (received < expected_count && sym_data !== sym_file[1 + received][31:0]) begin
          fail($sformatf("symbol %0d: %h, expected %h", received, sym_data, sym_file[1 + received][31:0]));
        end
        received++;
      end
    end
  end

  // CONFIGURATION BUS
  // One access at a time, shared by the set-up writes and the hold writes
  semaphore bus = new(1);

  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    bus.get(1);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    @(negedge clk);
    if (cfg_ack !== 1'b1) fail("no ack");
    rdata = cfg_rdata;
    bus.put(1);
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data);
    access(1'b0, addr, 32'd0, data);
  endtask

  // HOLD IN TRAFFIC
  // A hold starts only while few pairs wait, since without gaps the waiting pairs never drain, and it is
  // short enough that the buffer never overflows.
  bit feeding = 1'b0;

  initial begin
    wait (feeding);
    while (feeding) begin
      repeat ($urandom_range(400, 100)) @(negedge clk);
      if (feeding && $urandom_range(99) < hold_percent && u_dut.u_elastic.waiting < 8'd40) begin
        write(8'h00, ctrl_value | 32'h8);
        repeat ($urandom_range(60)) @(negedge clk);
        write(8'h00, ctrl_value);
      end
    end
  end

  initial begin
    int pairs;
    int settings;
    logic [31:0] value;
    if (!$value$plusargs("case=%s", folder)) folder = "tests/cases/qpsk_1212";
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 5;
    if (!$value$plusargs("holds=%d", hold_percent)) hold_percent = 20;
    if (!$value$plusargs("restart=%d", restart_at)) restart_at = 6000;
    $readmemh({folder, "/cfg.hex"}, cfg_file);
    $readmemh({folder, "/smp.hex"}, pair_file);
    $readmemh({folder, "/sym.hex"}, sym_file);
    settings = int'(cfg_file[0]);
    pairs = int'(pair_file[0]);
    expected_count = int'(sym_file[0]);
    $display("case %s: %0d writes, %0d pairs, %0d symbols, gaps %0d%%, holds %0d%%, restart at %0d", folder,
             settings, pairs, expected_count, gap_percent, hold_percent, restart_at);

    rst_n = 1'b0;
    enable = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    ctrl_value = 32'h7;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Settings before enable, and pairs offered while disabled are ignored
    for (int index = 1; index <= settings; index++) begin
      write(cfg_file[index][39:32], cfg_file[index][31:0]);
      if (cfg_file[index][39:32] == 8'h00) ctrl_value = cfg_file[index][31:0];
      smp_valid = 1'b1;
      smp_data = 48'hdead_beef_0123;
    end
    smp_valid = 1'b0;
    @(negedge clk);
    enable = 1'b1;
    repeat (4) @(negedge clk);

    // Traffic, with a disable in mid-traffic that starts the case again from its first pair
    feeding = 1'b1;
    for (int index = 1; index <= pairs; index++) begin
      if (index == restart_at) begin
        restart_at = 0;
        enable = 1'b0;
        repeat (8) @(negedge clk);
        if (sym_valid !== 1'b0) fail("symbol while disabled");
        smp_valid = 1'b0;
        read(8'h21, value);
        if (value !== 32'd0) fail("SYMBOLS is not cleared while disabled");
        read(8'h20, value);
        if (value[1] !== 1'b0) fail("STATUS shows a disabled carrier enabled");
        received = 0;
        enable = 1'b1;
        repeat (4) @(negedge clk);
        index = 0;
        continue;
      end
      while ($urandom_range(99) < gap_percent) begin
        smp_valid = 1'b0;
        smp_data = 'x;
        @(negedge clk);
      end
      smp_valid = 1'b1;
      smp_data = pair_file[index];
      @(negedge clk);
    end
    smp_valid = 1'b0;
    smp_data = '0;
    feeding = 1'b0;
    repeat (400) @(negedge clk);

    // Results
    read(8'h20, value);
    if (value[0] !== 1'b0) fail("elastic buffer overflow");
    if (value[1] !== 1'b1) fail("STATUS does not show the carrier enabled");
    read(8'h21, value);
    if (value !== 32'(received)) fail($sformatf("SYMBOLS reads %0d, %0d were delivered", value, received));
    if (received < expected_count) fail($sformatf("%0d symbols delivered, %0d expected", received, expected_count));
    $display("%0d symbols delivered, %0d checked", received, expected_count);
    if (errors == 0) $display("PASS str_carrier_tb");
    else $fatal(1, "FAIL str_carrier_tb: %0d errors", errors);
    $finish;
  end

endmodule
