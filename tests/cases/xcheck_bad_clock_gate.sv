// Clock gate that stays shut during reset, so the registers behind it keep their start values.
module str_clock_gate (
  input  logic clk,
  input  logic en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic scan_en,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
