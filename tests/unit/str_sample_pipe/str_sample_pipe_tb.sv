// Unit test of the sample pipeline: one cycle of delay, and no valid in reset.
`timescale 1ns/1ps
module str_sample_pipe_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        chn_valid;
  logic [47:0] chn_data;
  logic        smp_valid;
  logic [47:0] smp_data;
  logic        last_valid;
  logic [47:0] last_data;
  int          errors = 0;

  always #5 clk = ~clk;

  str_sample_pipe u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .chn_valid (chn_valid),
    .chn_data  (chn_data),
    .smp_valid (smp_valid),
    .smp_data  (smp_data)
  );

  initial begin
    rst_n = 1'b0;
    chn_valid = 1'b1;
    chn_data = '0;
    repeat (3) @(negedge clk);
    if (smp_valid !== 1'b0) begin
      errors++;
      $error("valid passed in reset");
    end
    rst_n = 1'b1;
    repeat (500) begin
      last_valid = chn_valid;
      last_data = chn_data;
      @(negedge clk);
      if (smp_valid !== last_valid || (last_valid && smp_data !== last_data)) begin
        errors++;
        $error("pair not delayed by one cycle");
      end
      chn_valid = $urandom_range(1);
      chn_data = {$urandom(), 16'($urandom())};
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
