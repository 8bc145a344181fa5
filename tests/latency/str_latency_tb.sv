// Measures the timing loop and the LMS loop of the carrier by perturbing copies of one reference carrier.
`timescale 1ns/1ps
module str_latency_tb;

  // Each trial carrier differs from the reference at one step only, at a strobe (timing loop) or at a tap
  // write (LMS loop). A loop's latency is the number of steps until the first value that closes the loop
  // differs: the V that the NCO reads, or a tap write.
  localparam int TRIALS       = 12;
  localparam int CARRIERS     = TRIALS + 1;
  localparam int EQ_TAPS      = 8;
  localparam int TIMING_LIMIT = 20;
  localparam int LMS_LIMIT    = 10;
  localparam int TIMING_START = 400;
  localparam int LMS_START    = 800;

  // With LONGER_LOOP the testbench delays V on its way to the NCO and the tap writes on their way to the
  // equalizer, so both loops grow past their limits and the test must fail.
`ifdef LONGER_LOOP
  localparam int V_DELAY   = 6;
  localparam int TAP_DELAY = 2;
`else
  localparam int V_DELAY   = 0;
  localparam int TAP_DELAY = 0;
`endif

  logic        clk = 1'b0;
  logic        rst_n;
  logic        enable;
  logic        smp_valid;
  logic [47:0] smp_data;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  string       loop_name;
  bit          measure_timing;

  always #5 clk = ~clk;

  // CARRIERS
  // Carrier 0 is the reference and carrier 1 + n runs trial n.
  logic [CARRIERS-1:0]                    adv;
  logic [CARRIERS-1:0][31:0]              nco_v;
  logic [CARRIERS-1:0][EQ_TAPS-1:0]       eq_tap_we;
  logic [CARRIERS-1:0][EQ_TAPS-1:0][31:0] eq_tap_wdata;
  int                                     steps [CARRIERS];
  int                                     trial_latency [CARRIERS];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic        sym_valid;
    logic [31:0] sym_data;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic [15:0] scan_out;

    str_carrier #(.EQ_TAPS(EQ_TAPS)) u_carrier (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (enable),
      .smp_valid (smp_valid),
      .smp_data  (smp_data),
      .sym_valid (sym_valid),
      .sym_data  (sym_data),
      .cfg_req   (cfg_req),
      .cfg_we    (cfg_we),
      .cfg_addr  (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .cfg_ack   (cfg_ack),
      .cfg_rdata (cfg_rdata),
      .scan_en   (1'b0),
      .test_mode (1'b0),
      .scan_in   (16'd0),
      .scan_out  (scan_out)
    );

    assign adv[c] = u_carrier.adv;

    // Step count, from the first step after the datapath reset
    always @(posedge clk) begin
      if (!u_carrier.datapath_rst_n[0]) steps[c] <= 0;
      else if (adv[c]) steps[c] <= steps[c] + 1;
    end

    // V on its way to the NCO
    logic [31:0] v_line [V_DELAY + 1];

    always_comb v_line[0] = u_carrier.loop_v;

    for (genvar n = 1; n <= V_DELAY; n++) begin : g_v_delay
      always @(posedge clk) begin
        if (!u_carrier.datapath_rst_n[0]) v_line[n] <= '0;
        else if (adv[c]) v_line[n] <= v_line[n-1];
      end
    end

    assign nco_v[c] = v_line[V_DELAY];

    // Tap writes on their way to the equalizer
    logic [EQ_TAPS-1:0]       we_line [TAP_DELAY + 1];
    logic [EQ_TAPS-1:0][31:0] wdata_line [TAP_DELAY + 1];

    always_comb we_line[0] = u_carrier.u_lms.tap_we;
    always_comb wdata_line[0] = u_carrier.u_lms.tap_wdata;

    for (genvar n = 1; n <= TAP_DELAY; n++) begin : g_tap_delay
      always @(posedge clk) begin
        if (!u_carrier.datapath_rst_n[0]) begin
          we_line[n]    <= '0;
          wdata_line[n] <= '0;
        end else if (adv[c]) begin
          we_line[n]    <= we_line[n-1];
          wdata_line[n] <= wdata_line[n-1];
        end
      end
    end

    assign eq_tap_we[c]    = we_line[TAP_DELAY];
    assign eq_tap_wdata[c] = wdata_line[TAP_DELAY];

    if (V_DELAY > 0) begin : g_force_v
      initial force u_carrier.u_nco.loop_v = nco_v[c];
    end

    if (TAP_DELAY > 0) begin : g_force_taps
      initial force u_carrier.u_equalizer.tap_we = eq_tap_we[c];
      initial force u_carrier.u_equalizer.tap_wdata = eq_tap_wdata[c];
    end

    // TRIAL
    if (c > 0) begin : g_trial
      int trial_step;
      int latency;
      bit active;
      int tap_index;
      bit perturb_tap;
      logic [15:0] mu_changed;

      initial begin
        trial_step = 0;
        latency = -1;
        active = 1'b0;
        tap_index = -1;
        perturb_tap = 1'b0;
      end

      // Timing loop: the mu of NCO step j stands in the mu register until step j + 3 reads it, so the
      // register is overwritten there and keeps the value until that step writes it again.
      initial begin
        wait (measure_timing);
        trial_step = TIMING_START + c - 1;
        wait (steps[c] == trial_step + 3);
        @(negedge clk);
        if (u_carrier.u_nco.strobe[0]) begin
          mu_changed = u_carrier.u_nco.mu0 ^ 16'h8000;
          force u_carrier.u_nco.mu0 = mu_changed;
          #1 release u_carrier.u_nco.mu0;
          active = 1'b1;
        end else if (u_carrier.u_nco.strobe[1]) begin
          mu_changed = u_carrier.u_nco.mu1 ^ 16'h8000;
          force u_carrier.u_nco.mu1 = mu_changed;
          #1 release u_carrier.u_nco.mu1;
          active = 1'b1;
        end
      end

      // LMS loop: trial n changes the tap that the n-th tap write after the start wrote, in both copies,
      // until the next write of that tap.
      initial begin
        automatic int writes = 0;
        wait (enable);
        if (!measure_timing) begin
          forever begin
            @(posedge clk);
            if (adv[c] && steps[c] >= LMS_START && eq_tap_we[c] != '0) begin
              writes++;
              if (writes == c) begin
                trial_step = steps[c];
                for (int i = EQ_TAPS - 1; i >= 0; i--) begin
                  if (eq_tap_we[c][i]) tap_index = i;
                end
                active = 1'b1;
                perturb_tap = 1'b1;
                break;
              end
            end
          end
        end
      end

      for (genvar i = 0; i < EQ_TAPS; i++) begin : g_perturb
        logic [31:0] tap_changed;

        always @(negedge clk) begin
          if (perturb_tap && tap_index == i) begin
            tap_changed = u_carrier.u_equalizer.g_tap[i].tap_on_q ^ 32'h0000_1000;
            force u_carrier.u_equalizer.g_tap[i].tap_on_q = tap_changed;
            force u_carrier.u_equalizer.g_tap[i].tap_mid_q = tap_changed;
            #1;
            release u_carrier.u_equalizer.g_tap[i].tap_on_q;
            release u_carrier.u_equalizer.g_tap[i].tap_mid_q;
            perturb_tap = 1'b0;
          end
        end
      end

      // First difference from the reference. For the LMS loop each tap parity has its own updater slot,
      // so the trial counts until taps of both parities have been written with the changed error.
      int first_write [2];

      initial first_write = '{-1, -1};

      always @(posedge clk) begin
        if (active && latency < 0 && adv[c] && steps[c] > trial_step) begin
          if (measure_timing && nco_v[c] !== nco_v[0]) latency = steps[c] - trial_step;
          if (!measure_timing) begin
            for (int i = 0; i < EQ_TAPS; i++) begin
              if ((eq_tap_we[c][i] || eq_tap_we[0][i]) && first_write[i % 2] < 0 &&
                  (eq_tap_we[c][i] !== eq_tap_we[0][i] || eq_tap_wdata[c][i] !== eq_tap_wdata[0][i])) begin
                first_write[i % 2] = steps[c] - trial_step;
              end
            end
            if (first_write[0] > 0 && first_write[1] > 0) begin
              latency = (first_write[0] > first_write[1]) ? first_write[0] : first_write[1];
            end
          end
        end
      end

      always_comb trial_latency[c] = latency;
    end
  end

  // CASE FILES
  localparam int MAX_ENTRIES = 65536;

  logic [39:0] cfg_file [MAX_ENTRIES];
  logic [47:0] pair_file [MAX_ENTRIES];

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    string folder;
    int    pairs;
    int    settings;
    int    shortest;
    int    longest;
    int    result;
    int    limit;

    if (!$value$plusargs("loop=%s", loop_name)) loop_name = "timing";
    if (!$value$plusargs("case=%s", folder)) folder = "tests/cases/qpsk_1212";
    measure_timing = (loop_name == "timing");
    $readmemh({folder, "/cfg.hex"}, cfg_file);
    $readmemh({folder, "/smp.hex"}, pair_file);
    settings = int'(cfg_file[0]);
    pairs = int'(pair_file[0]);

    rst_n = 1'b0;
    enable = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // The case settings, then changes that let a perturbation reach the loop within one symbol. The
    // timing loop runs with fixed taps and the first tap at 1.0, so y_on and y_mid are the aligned pair
    // itself. The LMS loop adapts from the first symbol with a small step shift.
    for (int index = 1; index <= settings; index++) write(cfg_file[index][39:32], cfg_file[index][31:0]);
    if (measure_timing) begin
      write(8'h00, 32'h0000_0006);
      write(8'h10, 32'h0000_4000);
      write(8'h10 + 8'(EQ_TAPS / 2), 32'h0000_0000);
    end else begin
      for (int index = 1; index <= settings; index++) begin
        if (cfg_file[index][39:32] == 8'h03) write(8'h03, {8'd4, cfg_file[index][23:0]});
      end
      write(8'h07, 32'd0);
    end
    @(negedge clk);
    enable = 1'b1;

    // Pairs with one cycle in ten left empty
    for (int index = 1; index <= pairs && index <= 3000; index++) begin
      while ($urandom_range(9) == 0) begin
        smp_valid = 1'b0;
        @(negedge clk);
      end
      smp_valid = 1'b1;
      smp_data = pair_file[index];
      @(negedge clk);
    end
    smp_valid = 1'b0;
    repeat (50) @(negedge clk);

    // RESULTS
    // A loop's latency is that of the shortest trial, in which the changed value met no gap in the
    // symbol stream.
    shortest = 1000;
    longest = 0;
    for (int c = 1; c < CARRIERS; c++) begin
      $display("trial %0d: latency %0d steps", c - 1, trial_latency[c]);
      if (trial_latency[c] > 0 && trial_latency[c] < shortest) shortest = trial_latency[c];
      if (trial_latency[c] > longest) longest = trial_latency[c];
    end
    result = shortest;
    limit = measure_timing ? TIMING_LIMIT : LMS_LIMIT;
    $display("%s loop %0d steps (limit %0d), longest trial %0d", loop_name, result, limit, longest);

    if (result >= 1000) $fatal(1, "FAIL str_latency_tb: no trial reached the loop");
    if (result > limit) $fatal(1, "FAIL str_latency_tb: %s loop over its limit", loop_name);
    $display("PASS str_latency_tb %s", loop_name);
    $finish;
  end

endmodule
