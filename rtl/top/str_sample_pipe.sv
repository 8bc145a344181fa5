// Register stage for one carrier's sample pairs at the west edge.
module str_sample_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chn_valid,
  input  logic [47:0] chn_data,
  output logic        smp_valid,
  output logic [47:0] smp_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= chn_valid;
    end
  end

  // The pair register has no reset: the partition reads it only with smp_valid.
  always_ff @(posedge clk) begin
    smp_data <= chn_data;
  end

endmodule
