// Register port: four-phase handshake on reg_clk, the top's registers and the carriers' configuration buses.
module str_regs (
  input  logic            clk,
  input  logic            rst_n,            // core reset, for the top's registers
  input  logic            port_rst_n,       // register port reset synchronized into clk
  input  logic            reg_clk,
  input  logic            reg_rst_n,
  input  logic            core_rst_reg_n,   // core reset seen on reg_clk: asserted at once, released through a synchronizer
  input  logic            scan_en,
  input  logic            reg_req,
  input  logic            reg_we,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  output logic [3:0]      cfg_req,
  output logic            cfg_we,
  output logic [7:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [3:0]      cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,
  output logic [3:0]      enable,
  output logic [15:0]     weight,
  input  logic [3:0]      merge_overflow,
  input  logic [3:0]      beat_sent,
  input  logic [3:0][6:0] credits
);

  // REGISTER CLOCK SIDE
  logic        accept;
  logic        launch_q;
  logic        port_request_q;
  logic        ack_sync;
  logic        answer_ready;
  logic        answer_load;
  logic        capture_clock;
  logic        captured_we;       // no reset: read only after an accepted request
  logic [11:0] captured_address;  // no reset: read only after an accepted request
  logic [31:0] captured_wdata;    // no reset: read only after an accepted request
  logic        read_clock;
  logic        core_ack_q;
  logic [31:0] core_rdata_q;      // no reset: read only behind the acknowledge of its access

  // No answer is taken while the core reset is asserted. An access that is pending then is carried out
  // again by the core side once the reset ends, so whatever reg_ack answers after rst_n falls acts on the
  // registers as they are after the reset. The reg_clk copy of the core reset is asserted asynchronously,
  // so reg_ack alone takes it: the request falls in the cycle after reg_ack rises, and the read data loads
  // at every edge at which reg_ack may rise, so it holds the answered data whichever way that edge resolves.
  // reg_ack falls with reg_req, and the next access is accepted once the acknowledge of the last one has
  // fallen on the core side, so accesses follow each other as closely as when the request fell with reg_ack.
  assign accept = reg_req & ~launch_q & ~port_request_q & ~reg_ack & ~ack_sync;
  assign answer_ready = port_request_q & ack_sync;
  assign answer_load = answer_ready & core_rst_reg_n;

  // The capture registers have no reset, so their gate stays shut during reset and they keep the last
  // accepted access while the core side may still be working from it.
  str_clock_gate u_capture_gate (
    .clk     (reg_clk),
    .en      (accept),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured_we <= reg_we;
    captured_address <= reg_addr;
    captured_wdata <= reg_wdata;
  end

  // The request rises one cycle after the capture, so the held access is stable when it crosses.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      launch_q <= 1'b0;
      port_request_q <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      launch_q <= accept;
      port_request_q <= launch_q | (port_request_q & ~reg_ack);
      reg_ack <= answer_load | (reg_ack & reg_req);
    end
  end

  str_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack_q),
    .q     (ack_sync)
  );

  str_clock_gate u_read_gate (
    .clk     (reg_clk),
    .en      (answer_ready & ~reg_ack),
    .rst_n   (reg_rst_n),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata_q;
    end
  end

  // CORE SIDE HANDSHAKE
  // These flops are reset by the register port reset alone. A core reset stops new accesses and drops the
  // acknowledge, so a request that is still up is carried out again once the reset ends, on the registers
  // as they are after it. An access to a carrier that saw a core reset, or got no answer, is started again
  // in the same way.
  logic       request_core;
  logic       waiting_q;
  logic [1:0] wait_count_q;
  logic       aborted_q;
  logic       answer_valid_q;
  logic [31:0] answer_data_q;     // no reset: read only with answer_valid_q
  logic       target_top;
  logic       target_carrier;
  logic [1:0] target_index;
  logic       start;
  logic       start_local;
  logic       start_carrier;
  logic       answer_due;
  logic       answered;
  logic       core_read_load;
  logic       core_read_clock;
  logic [31:0] local_read_data;

  str_sync u_request_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (port_request_q),
    .q     (request_core)
  );

  assign target_top = captured_address[11:8] == 4'h0;
  assign target_carrier = captured_address[11:10] == 2'b01;
  assign target_index = captured_address[9:8];

  assign start = request_core & ~core_ack_q & ~waiting_q & rst_n;
  assign start_local = start & ~target_carrier;
  assign start_carrier = start & target_carrier;

  // The partition answers two cycles after the request, which reaches the answer register one cycle later.
  assign answer_due = waiting_q & (wait_count_q == 2'd3);
  assign answered = answer_due & answer_valid_q & ~aborted_q & rst_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      core_ack_q <= 1'b0;
      waiting_q <= 1'b0;
      wait_count_q <= '0;
      aborted_q <= 1'b0;
    end else begin
      core_ack_q <= start_local | answered | (core_ack_q & request_core & rst_n);

      if (start_carrier) begin
        waiting_q <= 1'b1;
        wait_count_q <= '0;
        aborted_q <= 1'b0;
      end else if (answer_due) begin
        waiting_q <= 1'b0;
      end else if (waiting_q) begin
        wait_count_q <= wait_count_q + 2'd1;
        aborted_q <= aborted_q | ~rst_n;
      end
    end
  end

  // CONFIGURATION BUS
  logic cfg_clock;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cfg_req <= '0;
    end else begin
      cfg_req <= start_carrier ? 4'b0001 << target_index : 4'b0000;
    end
  end

  str_clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (start_carrier),
    .rst_n   (port_rst_n),
    .scan_en (scan_en),
    .gclk    (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    if (!port_rst_n) begin
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_we <= captured_we;
      cfg_addr <= captured_address[7:0];
      cfg_wdata <= captured_wdata;
    end
  end

  // Only the carrier that was asked answers, so the answers are ORed.
  logic [31:0] answer_data;

  always_comb begin
    answer_data = '0;
    for (int c = 0; c < 4; c++) begin
      answer_data = answer_data | (cfg_ack[c] ? cfg_rdata[c] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      answer_valid_q <= 1'b0;
    end else begin
      answer_valid_q <= |cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    answer_data_q <= answer_data;
  end

  // CORE READ DATA
  // The read data has no reset and its gate stays shut during reset. A port reset reaches this side about
  // one register clock cycle before the other, which may still take the answer of an acknowledge already in
  // its synchronizer, so the data of that answer must survive the reset. It is read only behind that
  // acknowledge, which rises after the data is loaded.
  assign core_read_load = start_local | answered;

  str_clock_gate u_core_read_gate (
    .clk     (clk),
    .en      (core_read_load),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (core_read_clock)
  );

  always_ff @(posedge core_read_clock) begin
    if (answered) begin
      core_rdata_q <= answer_data_q;
    end else begin
      core_rdata_q <= captured_we ? 32'd0 : local_read_data;
    end
  end

  // TOP REGISTERS
  localparam logic [31:0] BlockId = 32'h5354_5201;

  logic [3:0]       overflow_q;
  logic [3:0][31:0] beats_q;
  logic             local_write;
  logic             write_enable;
  logic             write_weight;
  logic             write_overflow;

  assign local_write = start_local & captured_we & target_top;
  assign write_enable = local_write & (captured_address[7:0] == 8'h01);
  assign write_weight = local_write & (captured_address[7:0] == 8'h02);
  assign write_overflow = local_write & (captured_address[7:0] == 8'h03);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      weight <= 16'h1111;
    end else begin
      if (write_enable) begin
        enable <= captured_wdata[3:0];
      end
      if (write_weight) begin
        weight <= captured_wdata[15:0];
      end
    end
  end

  // A new overflow wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= '0;
    end else begin
      overflow_q <= (overflow_q & ~(write_overflow ? captured_wdata[3:0] : 4'd0)) | merge_overflow;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_beats
    logic beats_clock;

    str_clock_gate u_beats_gate (
      .clk     (clk),
      .en      (beat_sent[c]),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (beats_clock)
    );

    always_ff @(posedge beats_clock) begin
      if (!rst_n) begin
        beats_q[c] <= '0;
      end else begin
        beats_q[c] <= beats_q[c] + 32'd1;
      end
    end
  end

  // TOP REGISTER READ
  always_comb begin
    local_read_data = '0;
    if (target_top) begin
      case (captured_address[7:0])
        8'h00: local_read_data = BlockId;
        8'h01: local_read_data = {28'd0, enable};
        8'h02: local_read_data = {16'd0, weight};
        8'h03: local_read_data = {28'd0, overflow_q};
        8'h04: local_read_data = beats_q[0];
        8'h05: local_read_data = beats_q[1];
        8'h06: local_read_data = beats_q[2];
        8'h07: local_read_data = beats_q[3];
        8'h08: local_read_data = {1'b0, credits[3], 1'b0, credits[2], 1'b0, credits[1], 1'b0, credits[0]};
        default: local_read_data = '0;
      endcase
    end
  end

endmodule
