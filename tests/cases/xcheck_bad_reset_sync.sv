// Reset synchronizer whose flops have no reset, so the design behind it is never reset.
module str_reset_sync (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n_async,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= 1'b1;
    stage2 <= stage1;
  end

  assign rst_n_sync = test_mode ? rst_n_async : stage2;

endmodule
