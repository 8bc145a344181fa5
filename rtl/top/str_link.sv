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
  // The arbiter loop closes in one cycle, so eligibility is kept in its own register. Its next value
  // comes from whether each counter now stands at 0 or 1, which is known before the grant.
  logic [3:0][7:0] available_q;       // full beats in the merge buffer not yet granted, 0 to 128
  logic [3:0][6:0] credit_count_q;
  logic [3:0]      eligible;
  logic [3:0]      grant;
  logic [3:0]      beats_left;
  logic [3:0]      credits_left;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      beats_left[c] = enable_q[c]
                      & ~((available_q[c] == 8'd0) & ~beat_added_q[c])
                      & ~((available_q[c] == 8'd1) & grant[c] & ~beat_added_q[c]);
      credits_left[c] = ~((credit_count_q[c] == 7'd0) & ~credit_taken[c])
                        & ~((credit_count_q[c] == 7'd1) & grant[c] & ~credit_taken[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= enable & beats_left & credits_left;
    end
  end

  // ARBITER
  // The holder keeps the grant while it is eligible and has taken fewer beats than its weight in this
  // run. Otherwise the grant goes to the first eligible carrier after the holder, or failing that the
  // first from carrier 0, which reaches the holder itself last. A cycle without a grant ends the run.
  // The holder is one-hot with a mask of the carriers after it, so no rotation lies in the loop.
  logic [3:0] holder_q;
  logic [3:0] after_q;
  logic       run_open_q;
  logic [3:0] served_q;
  logic [3:0] holder_weight;
  logic       keep;
  logic [3:0] upper;
  logic [3:0] next_holder;
  logic       found;

  always_comb begin
    holder_weight = '0;
    for (int c = 0; c < 4; c++) begin
      holder_weight = holder_weight | (holder_q[c] ? weight[4*c +: 4] : 4'd0);
    end
  end

  assign keep = run_open_q & (|(eligible & holder_q)) & (served_q < holder_weight);
  assign upper = eligible & after_q;
  assign next_holder = (|upper) ? upper & ~(upper - 4'd1) : eligible & ~(eligible - 4'd1);
  assign found = |eligible;
  assign grant = keep ? holder_q : next_holder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder_q <= 4'b1000;
      after_q <= 4'b0000;
      run_open_q <= 1'b0;
      served_q <= '0;
    end else if (keep) begin
      served_q <= served_q + 4'd1;
    end else if (found) begin
      holder_q <= next_holder;
      after_q <= {|next_holder[2:0], |next_holder[1:0], next_holder[0], 1'b0};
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
