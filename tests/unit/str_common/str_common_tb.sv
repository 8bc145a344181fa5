// Unit test of the clock gate, synchronizer, reset synchronizer and SRAM wrappers.
`timescale 1ns/1ps
module str_common_tb;

  logic clk = 1'b0;
  logic rst_n;
  logic gate_en;
  logic scan_en;
  logic gclk;
  logic [3:0] sync_d;
  logic [3:0] sync_q;
  logic rst_n_async;
  logic test_mode;
  logic rst_n_sync;
  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wdata;
  logic        ren;
  logic [5:0]  raddr;
  logic [63:0] rdata;
  int   gated_edges;
  int   errors = 0;

  always #5 clk = ~clk;

  str_clock_gate u_gate (.clk(clk), .en(gate_en), .rst_n(rst_n), .scan_en(scan_en), .gclk(gclk));
  str_sync #(.WIDTH(4)) u_sync (.clk(clk), .rst_n(rst_n), .d(sync_d), .q(sync_q));
  str_reset_sync u_reset (.clk(clk), .rst_n_async(rst_n_async), .test_mode(test_mode), .rst_n_sync(rst_n_sync));
  str_ram_64x64 u_ram (.clk(clk), .wen(wen), .waddr(waddr), .wdata(wdata), .ren(ren), .raddr(raddr), .rdata(rdata));

  always @(posedge gclk) gated_edges++;

  task automatic check(input logic condition, input string what);
    if (condition !== 1'b1) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic count_gated(input int cycles, output int edges);
    gated_edges = 0;
    repeat (cycles) @(negedge clk);
    edges = gated_edges;
  endtask

  int edges;

  initial begin
    rst_n = 1'b0;
    gate_en = 1'b0;
    scan_en = 1'b0;
    sync_d = 4'h0;
    rst_n_async = 1'b0;
    test_mode = 1'b0;
    wen = 1'b0;
    waddr = '0;
    wdata = '0;
    ren = 1'b0;
    raddr = '0;
    @(negedge clk);

    // CLOCK GATE
    count_gated(4, edges);
    check(edges == 4, "gate closed during reset");
    rst_n = 1'b1;
    @(negedge clk);
    count_gated(4, edges);
    check(edges == 0, "gate open with enable low");
    gate_en = 1'b1;
    count_gated(4, edges);
    check(edges == 4, "gate closed with enable high");
    gate_en = 1'b0;
    scan_en = 1'b1;
    count_gated(4, edges);
    check(edges == 4, "gate closed with scan enable high");
    scan_en = 1'b0;

    // SYNCHRONIZER
    sync_d = 4'ha;
    @(negedge clk);
    check(sync_q == 4'h0, "synchronizer output after one cycle");
    @(negedge clk);
    check(sync_q == 4'ha, "synchronizer output after two cycles");
    rst_n = 1'b0;
    @(negedge clk);
    check(sync_q == 4'h0, "synchronizer reset");
    rst_n = 1'b1;

    // RESET SYNCHRONIZER
    check(rst_n_sync == 1'b0, "reset synchronizer in reset");
    rst_n_async = 1'b1;
    @(negedge clk);
    check(rst_n_sync == 1'b0, "reset released after one cycle");
    @(negedge clk);
    check(rst_n_sync == 1'b1, "reset not released after two cycles");
    #2 rst_n_async = 1'b0;
    #0.1;
    check(rst_n_sync == 1'b0, "reset assertion not asynchronous");
    rst_n_async = 1'b1;
    test_mode = 1'b1;
    #0.1;
    check(rst_n_sync == 1'b1, "test mode bypass");
    rst_n_async = 1'b0;
    #0.1;
    check(rst_n_sync == 1'b0, "test mode bypass in reset");
    test_mode = 1'b0;
    rst_n_async = 1'b1;

    // SRAM
    @(negedge clk);
    for (int word = 0; word < 64; word++) begin
      wen = 1'b1;
      waddr = 6'(word);
      wdata = {32'(word) ^ 32'h5a5a_0000, 32'(word * 3)};
      @(negedge clk);
    end
    wen = 1'b0;
    for (int word = 0; word < 64; word++) begin
      ren = 1'b1;
      raddr = 6'(word);
      @(negedge clk);
      check(rdata == {32'(word) ^ 32'h5a5a_0000, 32'(word * 3)}, "read data");
    end
    ren = 1'b0;
    raddr = 6'd1;
    @(negedge clk);
    check(rdata == {32'd63 ^ 32'h5a5a_0000, 32'd189}, "read data not held with read enable low");
    wen = 1'b1;
    waddr = 6'd7;
    wdata = '1;
    ren = 1'b1;
    raddr = 6'd7;
    @(negedge clk);
    // A two-state simulator cannot see the unknown read data
`ifndef VERILATOR
    check($isunknown(rdata), "read of the word written in the same cycle is not unknown");
`endif
    wen = 1'b0;
    @(negedge clk);
    check(rdata == '1, "write in a colliding cycle lost");

    if (errors == 0) $display("PASS str_common_tb");
    else $fatal(1, "FAIL str_common_tb: %0d errors", errors);
    $finish;
  end

endmodule
