// Input elastic buffer of 128 sample pairs that hands one pair to the datapath at each step.
module str_elastic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic        hold,
  output logic        adv,
  output logic [47:0] pair,
  output logic        overflow
);

  localparam int WINDOW = 4;

  // ACCEPT
  // Room is judged from the count at the start of the cycle, so a step in the same cycle frees no room.
  logic [7:0] waiting;           // accepted and not yet consumed
  logic       accept;

  assign accept = smp_valid && !waiting[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting  <= '0;
      overflow <= 1'b0;
    end else begin
      waiting  <= waiting + 8'(accept) - 8'(adv);
      overflow <= smp_valid && waiting[7];
    end
  end

  // WRITE REGISTER
  // Even pairs go to memory 0 and odd pairs to memory 1, at address slot / 2.
  logic        write_valid;
  logic [47:0] write_data;
  logic [6:0]  write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_data  <= '0;
      write_slot  <= '0;
    end else begin
      write_valid <= accept;
      write_data  <= smp_data;
      write_slot  <= write_slot + 7'(write_valid);
    end
  end

  // FETCH
  // A pair is fetched only from the cycle after its write, so no word is read while it is written.
  logic [7:0] stored;            // written and not yet fetched
  logic [6:0] fetch_slot;
  logic [2:0] window_count;
  logic       flight_valid;      // pair read in the last cycle
  logic       flight_odd;
  logic [2:0] total;
  logic [2:0] space;
  logic       issue;

  assign total = window_count + 3'(flight_valid);
  assign space = 3'(WINDOW) - total;
  assign issue = (stored != 8'd0) && (space != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored       <= '0;
      fetch_slot   <= '0;
      flight_valid <= 1'b0;
      flight_odd   <= 1'b0;
    end else begin
      stored       <= stored + 8'(write_valid) - 8'(issue);
      fetch_slot   <= fetch_slot + 7'(issue);
      flight_valid <= issue;
      flight_odd   <= fetch_slot[0];
    end
  end

  // MEMORIES
  logic        read_even;
  logic        read_odd;
  logic [5:0]  read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data_even;   // 48 of 64 bits hold a pair
  logic [63:0] read_data_odd;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_even    = issue && !fetch_slot[0];
  assign read_odd     = issue && fetch_slot[0];
  assign read_address = fetch_slot[6:1];

  str_ram_64x64 u_ram_even (
    .clk   (clk),
    .wen   (write_valid && !write_slot[0]),
    .waddr (write_slot[6:1]),
    .wdata ({16'd0, write_data}),
    .ren   (read_even),
    .raddr (read_address),
    .rdata (read_data_even)
  );

  str_ram_64x64 u_ram_odd (
    .clk   (clk),
    .wen   (write_valid && write_slot[0]),
    .waddr (write_slot[6:1]),
    .wdata ({16'd0, write_data}),
    .ren   (read_odd),
    .raddr (read_address),
    .rdata (read_data_odd)
  );

  // WINDOW
  // The pair read in the last cycle joins the window behind the pairs already held.
  logic [47:0] window [WINDOW];
  logic [47:0] arrival;
  logic [47:0] candidate [WINDOW + 1];
  logic        take;

  assign arrival = flight_odd ? read_data_odd[47:0] : read_data_even[47:0];
  assign take    = !hold && (total != 3'd0);

  always_comb begin
    for (int index = 0; index <= WINDOW; index++) begin
      if (index < WINDOW && 3'(index) < window_count) begin
        candidate[index] = window[index];
      end else begin
        candidate[index] = arrival;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      for (int index = 0; index < WINDOW; index++) begin
        window[index] <= '0;
      end
    end else begin
      window_count <= total - 3'(take);
      for (int index = 0; index < WINDOW; index++) begin
        window[index] <= take ? candidate[index + 1] : candidate[index];
      end
    end
  end

  // STEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adv  <= 1'b0;
      pair <= '0;
    end else begin
      adv  <= take;
      pair <= candidate[0];
    end
  end

endmodule
