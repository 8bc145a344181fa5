// Credit link to the decoders: credit counters, weighted round-robin arbiter and beat multiplexer.
module str_link (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       enable,
  input  logic [15:0]      weight,
  input  logic [3:0]       beat_added,
  input  logic [3:0]       beat_valid,
  input  logic [3:0][127:0] beat_data,
  output logic [3:0]       pop,
  output logic [3:0]       sent,          // a beat of the carrier left on the link
  output logic [3:0][6:0]  credits,
  output logic             dec_valid,
  output logic [1:0]       dec_carrier,
  output logic [127:0]     dec_data,
  output logic             dec_ready,
  input  logic [3:0]       dec_credit
);

  // PORT REGISTERS ON THE CREDIT SIDE
  // Credits are sampled with no logic in front of the port register. The ready flag of the cycle in which
  // they were on the port follows one register behind and qualifies them.
  logic [3:0] credit_q;
  logic       ready_sampled_q;
  logic [3:0] credit_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_ready <= 1'b0;
      ready_sampled_q <= 1'b0;
      credit_q <= '0;
    end else begin
      dec_ready <= 1'b1;
      ready_sampled_q <= dec_ready;
      credit_q <= dec_credit;
    end
  end

  assign credit_taken = credit_q & {4{ready_sampled_q}};

  // CARRIER INPUTS
  logic [3:0] enable_q;
  logic [3:0] beat_added_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      beat_added_q <= '0;
    end else begin
      enable_q <= enable;
      beat_added_q <= beat_added;
    end
  end

  // ELIGIBILITY
  logic [3:0][7:0] available_q;       // full beats in the merge buffer not yet granted, 0 to 128
  logic [3:0][6:0] credit_count_q;
  logic [3:0]      eligible;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      eligible[c] = enable_q[c] & (available_q[c] != 8'd0) & (credit_count_q[c] != 7'd0);
    end
  end

  // ARBITER
  // The holder keeps the grant while it is eligible and has taken fewer beats than its weight in this
  // run. Otherwise the search starts after the holder and reaches the holder itself last. A cycle
  // without a grant ends the run.
  logic [1:0] holder_q;
  logic       run_open_q;
  logic [3:0] served_q;
  logic [3:0] holder_weight;
  logic       keep;
  logic [3:0] rotated;
  logic [1:0] step;
  logic       found;
  logic [1:0] next_holder;
  logic [3:0] grant;

  assign holder_weight = weight[4*holder_q +: 4];
  assign keep = run_open_q & eligible[holder_q] & (served_q < holder_weight);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rotated[k] = eligible[(32'(holder_q) + k + 1) % 4];
    end
  end

  always_comb begin
    step = 2'd0;
    found = 1'b1;
    if (rotated[0]) begin
      step = 2'd0;
    end else if (rotated[1]) begin
      step = 2'd1;
    end else if (rotated[2]) begin
      step = 2'd2;
    end else if (rotated[3]) begin
      step = 2'd3;
    end else begin
      found = 1'b0;
    end
  end

  assign next_holder = holder_q + step + 2'd1;

  always_comb begin
    grant = '0;
    if (keep) begin
      grant[holder_q] = 1'b1;
    end else if (found) begin
      grant[next_holder] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder_q <= 2'd3;
      run_open_q <= 1'b0;
      served_q <= '0;
    end else if (keep) begin
      served_q <= served_q + 4'd1;
    end else if (found) begin
      holder_q <= next_holder;
      run_open_q <= 1'b1;
      served_q <= 4'd1;
    end else begin
      run_open_q <= 1'b0;
    end
  end

  // BEAT AND CREDIT COUNTERS
  // A credit that finds the counter at 127 is dropped unless a beat takes one in the same cycle.
  logic [3:0] credit_added;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      credit_added[c] = credit_taken[c] & ((credit_count_q[c] != 7'd127) | grant[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n || !enable_q[c]) begin
        available_q[c] <= '0;
      end else if (beat_added_q[c] && !grant[c]) begin
        available_q[c] <= available_q[c] + 8'd1;
      end else if (!beat_added_q[c] && grant[c]) begin
        available_q[c] <= available_q[c] - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        credit_count_q[c] <= '0;
      end else if (credit_added[c] && !grant[c]) begin
        credit_count_q[c] <= credit_count_q[c] + 7'd1;
      end else if (!credit_added[c] && grant[c]) begin
        credit_count_q[c] <= credit_count_q[c] - 7'd1;
      end
    end
  end

  assign credits = credit_count_q;

  // GRANT PIPELINE
  // The grant travels beside the beat: pop, SRAM read, beat register, half multiplexer, port register.
  logic [4:0][3:0] track_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_q <= '0;
    end else begin
      track_q <= {track_q[3:0], grant};
    end
  end

  assign pop = track_q[0];

  // BEAT MULTIPLEXER
  // Only one beat is valid in a cycle, so each half of the east strip ORs its two carriers. The half
  // and port data registers have no reset: they load in every cycle and are read only with dec_valid.
  logic [127:0] north_q;
  logic [127:0] south_q;

  always_ff @(posedge clk) begin
    north_q <= (beat_valid[0] ? beat_data[0] : '0) | (beat_valid[1] ? beat_data[1] : '0);
    south_q <= (beat_valid[2] ? beat_data[2] : '0) | (beat_valid[3] ? beat_data[3] : '0);
    dec_data <= north_q | south_q;
  end

  // PORT REGISTERS ON THE BEAT SIDE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_carrier <= '0;
      sent <= '0;
    end else begin
      dec_valid <= |track_q[4];
      dec_carrier <= {track_q[4][3] | track_q[4][2], track_q[4][3] | track_q[4][1]};
      sent <= track_q[4];
    end
  end

endmodule
