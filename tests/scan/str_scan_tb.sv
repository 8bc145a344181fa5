`timescale 1ns/1ps

module str_scan_tb;

  `include "chains.svh"

  localparam int Window = 64;

  function automatic int longest();
    int result = 1;
    foreach (CHAIN_LENGTH[chain]) result = CHAIN_LENGTH[chain] > result ? CHAIN_LENGTH[chain] : result;
    return result;
  endfunction

  // A chain up to a quarter longer than listed is still measured, so that a wrong length is told apart from
  // a broken chain.
  localparam int Cycles = longest() + longest() / 4 + Window + 8;

  logic                  clk = 1'b0;
  logic                  reg_clk = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  // BOTH CLOCKS AT 100 MHZ
  // reg_clk runs a quarter period behind clk, so the two clocks never share an edge.
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 reg_clk = ~reg_clk;
  end

  scan_dut u_dut (
    .clk      (clk),
    .reg_clk  (reg_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // PATTERNS AND WHAT COMES OUT
  // Each chain gets its own maximal-length sequence. The input changes and the output is sampled a quarter
  // period after the rising edge of the chain's clock, clear of both edges, so a bit leaves a chain of n
  // rising-edge flops n samples after it went in.
  bit   sent [CHAINS][Cycles];
  logic seen [CHAINS][Cycles];
  int   shifts_clk = 0;
  int   shifts_reg_clk = 0;

  function automatic logic [30:0] next_state(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  logic [30:0] state [CHAINS];

  initial begin
    foreach (state[chain]) state[chain] = 31'h1234_5678 ^ (31'(chain) * 31'h0101_0B0D);
  end

  task automatic shift(bit on_reg_clk, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_REG_CLK[chain] != on_reg_clk) continue;
      seen[chain][cycle] = scan_out[CHAIN_PORT[chain]];
      state[chain] = next_state(state[chain]);
      sent[chain][cycle] = state[chain][0];
      scan_in[CHAIN_PORT[chain]] = state[chain][0];
    end
  endtask

  always @(posedge clk) begin
    #2.5;
    if (shifts_clk < Cycles) begin
      shift(1'b0, shifts_clk);
      shifts_clk++;
    end
  end

  always @(posedge reg_clk) begin
    #2.5;
    if (shifts_reg_clk < Cycles) begin
      shift(1'b1, shifts_reg_clk);
      shifts_reg_clk++;
    end
  end

  // MEASURED LENGTHS
  // The length of a chain is the delay at which every later sample equals the input bit, inverted once for
  // each flop, plus a sample for each step from a falling-edge to a rising-edge flop.
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= Cycles - Window; delay++) begin
      automatic int flops = delay + CHAIN_EDGE_STEPS[chain];
      automatic bit match = 1'b1;
      for (int cycle = delay; cycle < Cycles && match; cycle++) begin
        match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ flops[0]);
      end
      if (match) return flops;
    end
    return -1;
  endfunction

  int errors = 0;
  int total = 0;

  initial begin
    wait (shifts_clk == Cycles && shifts_reg_clk == Cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = measured_length(chain);
      automatic string clock = CHAIN_ON_REG_CLK[chain] ? "reg_clk" : "clk";
      if (length < 0) begin
        $error("chain %0d (%s): broken, no pattern at its output within %0d shifts (listed %0d flops)",
               CHAIN_PORT[chain], clock, Cycles - Window, CHAIN_LENGTH[chain]);
        errors++;
      end else if (length != CHAIN_LENGTH[chain]) begin
        $error("chain %0d (%s): length %0d, listed %0d", CHAIN_PORT[chain], clock, length, CHAIN_LENGTH[chain]);
        errors++;
        total += length;
      end else begin
        $display("chain %0d (%s): length %0d", CHAIN_PORT[chain], clock, length);
        total += length;
      end
    end
    if (total - SHELL_FLOPS != SCAN_FLOPS) begin
      $error("the chains hold %0d flops of the level, which has %0d scan flops", total - SHELL_FLOPS, SCAN_FLOPS);
      errors++;
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", total - SHELL_FLOPS);
    if (errors == 0) $display("SCAN SHIFT PASSED");
    else $display("SCAN SHIFT FAILED: %0d misses", errors);
    $finish;
  end

endmodule
