// Merge buffer of one carrier: packs symbols into beats of four in two SRAMs.
module str_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         sym_valid,
  input  logic [31:0]  sym_data,
  input  logic         pop,           // read the oldest beat
  output logic         beat_added,    // a fourth symbol completed a beat
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         overflow       // a symbol was dropped
);

  // RUN CONTROL
  // The buffer is flushed two cycles after the link stops granting this carrier, so that a pop already
  // granted still reads its beat before the pointers clear.
  logic [1:0] run_q;
  logic       running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 2'b00;
    end else begin
      run_q <= {run_q[0], enable};
    end
  end

  assign running = run_q[1];

  // SYMBOL INPUT
  logic        input_valid_q;
  logic [31:0] input_data_q;    // read only with input_valid_q

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= sym_data;
  end

  // FILL AND POINTERS
  logic       pop_q;
  logic [9:0] fill_q;           // symbols held, 0 to 512
  logic [8:0] write_pointer_q;  // symbol position: beat index and place in the beat
  logic [6:0] read_pointer_q;   // beat index
  logic       accept;
  logic       full;
  logic [9:0] fill_added;

  assign full = fill_q[9];
  assign accept = input_valid_q & running & ~full;
  assign fill_added = fill_q + {9'd0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      fill_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      fill_q <= pop_q ? fill_added - 10'd4 : fill_added;
      write_pointer_q <= write_pointer_q + {8'd0, accept};
      read_pointer_q <= read_pointer_q + {6'd0, pop_q};
    end
  end

  // OVERFLOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= input_valid_q & running & full;
    end
  end

  // PACKING
  // Even symbols wait in the hold register, and each odd symbol writes a word with its partner. The
  // first word of a beat goes to the low SRAM, the second to the high one.
  logic        hold_load;
  logic        hold_clock;
  logic [31:0] hold_q;          // read only after it is loaded
  logic        write_low;
  logic        write_high;
  logic [6:0]  write_index;
  logic [63:0] write_word;

  assign hold_load = accept & ~write_pointer_q[0];
  assign write_low = accept & (write_pointer_q[1:0] == 2'd1);
  assign write_high = accept & (write_pointer_q[1:0] == 2'd3);
  assign write_index = write_pointer_q[8:2];
  assign write_word = {input_data_q, hold_q};

  str_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_q <= input_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_added <= 1'b0;
    end else begin
      beat_added <= write_high;
    end
  end

  // BEAT STORE
  logic [63:0] read_low;
  logic [63:0] read_high;

  str_ram_128x64 u_ram_low (
    .clk   (clk),
    .wen   (write_low),
    .waddr (write_index),
    .wdata (write_word),
    .ren   (pop_q),
    .raddr (read_pointer_q),
    .rdata (read_low)
  );

  str_ram_128x64 u_ram_high (
    .clk   (clk),
    .wen   (write_high),
    .waddr (write_index),
    .wdata (write_word),
    .ren   (pop_q),
    .raddr (read_pointer_q),
    .rdata (read_high)
  );

  // BEAT OUTPUT
  // The SRAM read takes a whole cycle, so its data goes straight into the beat register.
  logic read_q;
  logic beat_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      read_q <= pop_q;
      beat_valid <= read_q;
    end
  end

  str_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (read_q),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  // The beat register has no reset: the link reads it only with beat_valid.
  always_ff @(posedge beat_clock) begin
    beat_data <= {read_high, read_low};
  end

endmodule
