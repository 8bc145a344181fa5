// Unit test of the carrier registers: map, reset values, shadows, sticky flag, counters and timing.
`timescale 1ns/1ps
module str_carrier_regs_tb;

  localparam int EQ_TAPS = 8;

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     datapath_rst_n;
  logic                     enabled;
  logic                     adv;
  logic                     cfg_req;
  logic                     cfg_we;
  logic [7:0]               cfg_addr;
  logic [31:0]              cfg_wdata;
  logic                     cfg_ack;
  logic [31:0]              cfg_rdata;
  logic                     overflow;
  logic                     symbol;
  logic [31:0]              loop_v;
  logic [31:0]              loop_i;
  logic [31:0]              centroid;
  logic [EQ_TAPS-1:0]       tap_we;
  logic [EQ_TAPS-1:0][31:0] tap_wdata;
  logic [EQ_TAPS-1:0][31:0] taps;
  logic                     hold;
  logic                     adapt_en;
  logic                     centroid_en;
  logic                     loop_en;
  logic [2:0]               mode;
  logic [31:0]              m_nom;
  logic [19:0]              recip;
  logic [4:0]               kp_shift;
  logic [4:0]               ki_shift;
  logic [4:0]               kc_shift;
  logic [4:0]               lms_shift;
  logic [15:0]              radius1;
  logic [15:0]              radius2;
  logic [15:0]              radius3;
  logic [15:0]              thresh12;
  logic [15:0]              thresh23;
  logic [15:0]              holdoff;
  logic [EQ_TAPS-1:0][31:0] tap_init;

  always #5 clk = ~clk;

  str_carrier_regs #(.EQ_TAPS(EQ_TAPS)) u_dut (.*, .scan_en(1'b0));

  // The taps as the updater holds them: the start values while the datapath is in reset, then the writes
  // of the steps.
  always_ff @(posedge clk) begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (!datapath_rst_n) taps[i] <= tap_init[i];
      else if (adv && tap_we[i]) taps[i] <= tap_wdata[i];
    end
  end

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $error("%s", what);
  endtask

  // BUS ACCESS
  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    if (cfg_ack !== 1'b0) fail("ack one cycle after the request");
    @(negedge clk);
    if (cfg_ack !== 1'b1) fail($sformatf("no ack two cycles after the request to %h", addr));
    rdata = cfg_rdata;
    if (we && rdata !== 32'd0) fail("read data after a write is not 0");
    @(negedge clk);
    if (cfg_ack !== 1'b0) fail("ack longer than one cycle");
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] want);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== want) fail($sformatf("read %h gave %h, expected %h", addr, value, want));
  endtask

  // REGISTER MAP
  function automatic logic [31:0] mask_of(input logic [7:0] addr);
    case (addr)
      8'h00: return 32'h0000_007f;
      8'h01: return 32'hffff_ffff;
      8'h02: return 32'h000f_ffff;
      8'h03: return 32'h1f1f_1f1f;
      8'h04: return 32'hffff_ffff;
      8'h05: return 32'h0000_ffff;
      8'h06: return 32'hffff_ffff;
      8'h07: return 32'h0000_ffff;
      default: return (addr >= 8'h10 && addr < 8'h10 + EQ_TAPS) ? 32'hffff_ffff : 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] reset_of(input logic [7:0] addr);
    case (addr)
      8'h00: return 32'h0000_0007;
      8'h02: return 32'h0001_0000;
      default: return (addr == 8'h10 + EQ_TAPS / 2) ? 32'h0000_4000 : 32'd0;
    endcase
  endfunction

  logic [31:0] written [256];

  task automatic check_settings();
    logic [EQ_TAPS-1:0][31:0] want_taps;
    for (int i = 0; i < EQ_TAPS; i++) want_taps[i] = written[8'h10 + i];
    if ({mode, loop_en, centroid_en, adapt_en} !== {written[0][6:4], written[0][2:0]}) fail("CTRL settings");
    if (m_nom !== written[1]) fail("M_nom setting");
    if (recip !== written[2][19:0]) fail("R setting");
    if ({lms_shift, kc_shift, ki_shift, kp_shift} !== {written[3][28:24], written[3][20:16], written[3][12:8], written[3][4:0]}) fail("gain settings");
    if ({radius2, radius1} !== written[4]) fail("radii settings");
    if (radius3 !== written[5][15:0]) fail("radius 3 setting");
    if ({thresh23, thresh12} !== written[6]) fail("threshold settings");
    if (holdoff !== written[7][15:0]) fail("holdoff setting");
    if (tap_init !== want_taps) fail("tap start settings");
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] frozen [256];
    rst_n = 1'b0;
    datapath_rst_n = 1'b0;
    enabled = 1'b0;
    adv = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    overflow = 1'b0;
    symbol = 1'b0;
    loop_v = 32'h1234_5678;
    loop_i = 32'h9abc_def0;
    centroid = 32'hfedc_ba98;
    tap_we = '0;
    tap_wdata = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Reset values and settings
    for (int addr = 0; addr < 256; addr++) written[addr] = reset_of(8'(addr));
    @(negedge clk);
    check_settings();
    for (int addr = 0; addr < 8'h20; addr++) expect_read(8'(addr), reset_of(8'(addr)));
    expect_read(8'h20, 32'd0);
    expect_read(8'h21, 32'd0);
    expect_read(8'h22, loop_v);
    expect_read(8'h23, loop_i);
    expect_read(8'h24, centroid);
    for (int i = 0; i < EQ_TAPS; i++) expect_read(8'h30 + 8'(i), reset_of(8'h10 + 8'(i)));

    // Writes while the datapath is in reset reach the settings
    for (int round = 0; round < 3; round++) begin
      for (int addr = 0; addr < 256; addr++) begin
        if (addr != 8'h20) begin
          value = $urandom();
          write(8'(addr), value);
          if (mask_of(8'(addr)) != 0) written[addr] = value & mask_of(8'(addr));
        end
      end
      for (int addr = 0; addr < 8'h20; addr++) expect_read(8'(addr), written[addr]);
      for (int addr = 8'h25; addr < 8'h30; addr++) expect_read(8'(addr), 32'd0);
      for (int addr = 8'h30 + EQ_TAPS; addr < 256; addr++) expect_read(8'(addr), 32'd0);
      check_settings();
      if (hold !== written[0][3]) fail("hold");
    end

    // Settings freeze while the datapath runs, and reads return the written value
    @(negedge clk);
    datapath_rst_n = 1'b1;
    enabled = 1'b1;
    frozen = written;
    for (int addr = 0; addr < 8'h20; addr++) begin
      value = $urandom();
      write(8'(addr), value);
      if (mask_of(8'(addr)) != 0) written[addr] = value & mask_of(8'(addr));
    end
    for (int addr = 0; addr < 8'h20; addr++) expect_read(8'(addr), written[addr]);
    if (hold !== written[0][3]) fail("hold is not immediate");
    begin
      logic [31:0] now [256];
      now = written;
      written = frozen;
      check_settings();
      written = now;
    end
    expect_read(8'h20, 32'd2);

    // Tap read-back follows tap writes at steps only
    for (int i = 0; i < EQ_TAPS; i++) expect_read(8'h30 + 8'(i), frozen[8'h10 + i]);
    @(negedge clk);
    tap_we = 8'b1010_0101;
    for (int i = 0; i < EQ_TAPS; i++) tap_wdata[i] = 32'h1111_1111 * (i + 1);
    repeat (3) @(negedge clk);
    for (int i = 0; i < EQ_TAPS; i++) expect_read(8'h30 + 8'(i), frozen[8'h10 + i]);
    adv = 1'b1;
    @(negedge clk);
    adv = 1'b0;
    tap_we = '0;
    for (int i = 0; i < EQ_TAPS; i++) begin
      expect_read(8'h30 + 8'(i), (i % 2 == (i / 4)) ? 32'h1111_1111 * (i + 1) : frozen[8'h10 + i]);
    end

    // Symbol counter
    for (int count = 0; count < 37; count++) begin
      @(negedge clk);
      symbol = 1'b1;
      @(negedge clk);
      symbol = 1'b0;
    end
    expect_read(8'h21, 32'd37);

    // Sticky overflow, write one to clear, and a new event in the clearing cycle
    @(negedge clk);
    overflow = 1'b1;
    @(negedge clk);
    overflow = 1'b0;
    expect_read(8'h20, 32'd3);
    write(8'h20, 32'h0000_0002);
    expect_read(8'h20, 32'd3);
    write(8'h20, 32'h0000_0001);
    expect_read(8'h20, 32'd2);
    @(negedge clk);
    overflow = 1'b1;
    @(negedge clk);
    overflow = 1'b0;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 8'h20;
    cfg_wdata = 32'h1;
    @(negedge clk);
    cfg_req = 1'b0;
    overflow = 1'b1;
    @(negedge clk);
    overflow = 1'b0;
    repeat (2) @(negedge clk);
    expect_read(8'h20, 32'd3);

    // Datapath reset clears the counter and reloads settings and tap read-back
    @(negedge clk);
    datapath_rst_n = 1'b0;
    enabled = 1'b0;
    repeat (2) @(negedge clk);
    check_settings();
    expect_read(8'h21, 32'd0);
    expect_read(8'h20, 32'd1);
    for (int i = 0; i < EQ_TAPS; i++) expect_read(8'h30 + 8'(i), written[8'h10 + i]);

    // Partition reset restores the reset values
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int addr = 0; addr < 256; addr++) written[addr] = reset_of(8'(addr));
    @(negedge clk);
    check_settings();
    for (int addr = 0; addr < 8'h21; addr++) expect_read(8'(addr), reset_of(8'(addr)));

    if (errors == 0) $display("PASS str_carrier_regs_tb");
    else $fatal(1, "FAIL str_carrier_regs_tb: %0d errors", errors);
    $finish;
  end

endmodule
