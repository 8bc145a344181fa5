// Clock gate built on the kit's integrated clock-gating cell.
module str_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst_n,
  input  logic scan_en,
  output logic gclk
);

  logic enable_or_reset;

  // The gate opens during reset so that the synchronous reset reaches gated registers.
  assign enable_or_reset = en | ~rst_n;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
