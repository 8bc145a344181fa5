// Proof harness for the fetch rule of the elastic buffer, from reset under any inputs.
module str_elastic_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic [47:0] smp_data,
  input logic        hold
);

  logic        adv;
  logic [47:0] pair;
  logic        overflow;

  str_elastic u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .hold      (hold),
    .adv       (adv),
    .pair      (pair),
    .overflow  (overflow)
  );

  // PROBES
  // Driven from inside the buffer by the proof script, because its Verilog reader takes no hierarchical names.
  logic [7:0] stored;
  logic [2:0] total;
  logic [2:0] space;

  // RESET FIRST
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // FETCH RULE
  always_comb begin
    if (started) begin
      assert (total <= 3'd4);
      assert (stored < 8'd2 || space <= 3'd1);
    end
  end

endmodule
