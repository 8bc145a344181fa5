`timescale 1ns/100fs

module str_top_tb;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h5354_5201;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ENABLE = 12'h001;
  localparam logic [11:0] ADDR_WEIGHT = 12'h002;
  localparam logic [11:0] ADDR_MERGE_OVF = 12'h003;
  localparam logic [11:0] ADDR_BEATS = 12'h004;
  localparam logic [11:0] ADDR_CREDITS = 12'h008;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_M_NOM = 8'h01;
  localparam logic [7:0] REG_RECIP = 8'h02;
  localparam logic [7:0] REG_GAINS = 8'h03;
  localparam logic [7:0] REG_RADII = 8'h04;
  localparam logic [7:0] REG_RADIUS3 = 8'h05;
  localparam logic [7:0] REG_THRESH = 8'h06;
  localparam logic [7:0] REG_HOLDOFF = 8'h07;
  localparam logic [7:0] REG_TAP_INIT = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_SYMBOLS = 8'h21;
  localparam logic [7:0] REG_LOOP_V = 8'h22;
  localparam logic [7:0] REG_LOOP_I = 8'h23;
  localparam logic [7:0] REG_CENTROID = 8'h24;
  localparam logic [7:0] REG_TAP = 8'h30;

  localparam int TAPS = 8;
  localparam int CENTRE_TAP = TAPS / 2;

  // BENCH LIMITS
  localparam int PAIR_MAX = 32768;
  localparam int SYMBOL_MAX = 32768;
  localparam int SETTING_MAX = 64;
  localparam int END_MAX = 16;
  localparam int SLOT_MAX = 128;
  localparam int LAG = 24;              // steps from a strobe to its certain delivery
  localparam int QUIET = 64;            // cycles a disabled carrier may still finish a beat
  localparam int PRINT_LIMIT = 4;       // mismatches printed per carrier

  localparam int MODE_IDLE = 0;
  localparam int MODE_EXACT = 1;
  localparam int MODE_PREFIX = 2;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // DUT PORTS
  logic [3:0]   chn_valid = '0;
  logic [191:0] chn_data = '0;
  logic         dec_valid;
  logic [1:0]   dec_carrier;
  logic [127:0] dec_data;
  logic         dec_ready;
  logic [3:0]   dec_credit = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;

  str_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .chn_valid   (chn_valid),
    .chn_data    (chn_data),
    .dec_valid   (dec_valid),
    .dec_carrier (dec_carrier),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready),
    .dec_credit  (dec_credit),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  real         period_ns = 0.709;
  int unsigned seed = 1;
  string       test_name = "workload";
  longint      cycle = 0;
  longint      watchdog_cycles = 100000;
  int          errors = 0;
  string       first_failure = "";
  string       repeat_arguments = "";
  logic [31:0] signature = 32'h6A09_E667;    // every beat, credit pulse and register answer of the run
  bit          started = 1'b0;        // the first core reset has ended
  bit          port_started = 1'b0;   // the first port reset has ended

  // CLOCK GENERATORS
  // The clk edges fall on whole picoseconds and the reg_clk edges half a picosecond off them, so no edge of
  // one clock meets an edge of the other. Coincident edges would leave the order of the two domains to the
  // simulator's scheduling, and a run could then differ from its repeat.
  function automatic real period_setting();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.709;
    return period;
  endfunction

  function automatic int unsigned seed_setting();
    int unsigned value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return value;
  endfunction

  function automatic realtime register_clock_phase(int unsigned run_seed);
    return 1.0 + ((run_seed * 37) % 8000) / 1000.0 + 0.0005;
  endfunction

  initial begin : clock_generator
    int  period_ps;
    realtime high_time;
    realtime low_time;
    period_ps = $rtoi(period_setting() * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin : register_clock_generator
    #(register_clock_phase(seed_setting()));
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (first_failure == "") first_failure = message;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit ok, string message);
    if (ok) $display("CHECK pass %s", message);
    else begin
      $display("CHECK FAIL %s", message);
      fail(message);
    end
  endfunction

  function automatic void finish_bench();
    $display("SUMMARY %s: %0d cycles, %0d errors, signature %08h", test_name, cycle, errors, signature);
    if (errors != 0) $display("NOTE repeat with %s", repeat_arguments);
    if (errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL %s: %s (%0d errors)", test_name, first_failure, errors);
    $finish;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  // CASE FILES
  logic [47:0] pair_file [0:PAIR_MAX];
  logic [63:0] symbol_file [0:SYMBOL_MAX];
  logic [39:0] setting_file [0:SETTING_MAX];
  logic [39:0] end_file [0:END_MAX];

  logic [47:0] pairs [4][PAIR_MAX];
  logic [63:0] symbols [4][SYMBOL_MAX];    // {step, symbol} of each case
  logic [39:0] settings [4][SETTING_MAX];
  logic [39:0] end_values [4][END_MAX];   // read-only registers once the last pair is consumed
  int          pair_count [4];
  int          symbol_count [4];
  int          setting_count [4];
  int          end_count [4];
  string       case_name [4];

  task automatic load_case(input int lane, input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    pair_file[0] = '1;
    symbol_file[0] = '1;
    setting_file[0] = '1;
    end_file[0] = '1;
    $readmemh({folder, "smp.hex"}, pair_file);
    $readmemh({folder, "sym.hex"}, symbol_file);
    $readmemh({folder, "cfg.hex"}, setting_file);
    $readmemh({folder, "end.hex"}, end_file);
    if (pair_file[0] == '1 || pair_file[0] > PAIR_MAX || symbol_file[0] == '1 || symbol_file[0] > SYMBOL_MAX ||
        setting_file[0] == '1 || setting_file[0] > SETTING_MAX || end_file[0] == '1 || end_file[0] > END_MAX) begin
      fail($sformatf("case %s is missing or too large", name));
      finish_bench();
    end
    pair_count[lane] = int'(pair_file[0]);
    symbol_count[lane] = int'(symbol_file[0]);
    setting_count[lane] = int'(setting_file[0]);
    end_count[lane] = int'(end_file[0]);
    for (int i = 0; i < pair_count[lane]; i++) pairs[lane][i] = pair_file[i + 1];
    for (int i = 0; i < symbol_count[lane]; i++) symbols[lane][i] = symbol_file[i + 1];
    for (int i = 0; i < setting_count[lane]; i++) settings[lane][i] = setting_file[i + 1];
    for (int i = 0; i < end_count[lane]; i++) end_values[lane][i] = end_file[i + 1];
    case_name[lane] = name;
    $display("NOTE carrier %0d loads %s: %0d pairs, %0d symbols, %0d register writes", lane, name,
             pair_count[lane], symbol_count[lane], setting_count[lane]);
  endtask

  // Symbols that a carrier fed the first fed pairs must have delivered.
  function automatic int expected_by(int lane, int fed_pairs);
    int low;
    int high;
    int middle;
    low = 0;
    high = symbol_count[lane];
    while (low < high) begin
      middle = (low + high) / 2;
      if (longint'(symbols[lane][middle][63:32]) + LAG <= longint'(fed_pairs)) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // Symbols that a carrier fed the first fed pairs can have delivered at most.
  function automatic int possible_by(int lane, int fed_pairs);
    int low;
    int high;
    int middle;
    if (fed_pairs + LAG > pair_count[lane]) return symbol_count[lane] + LAG;
    low = 0;
    high = symbol_count[lane];
    while (low < high) begin
      middle = (low + high) / 2;
      if (longint'(symbols[lane][middle][63:32]) < longint'(fed_pairs)) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic logic [31:0] case_setting(int lane, logic [7:0] offset, logic [31:0] default_value);
    logic [31:0] value;
    value = default_value;
    for (int i = 0; i < setting_count[lane]; i++)
      if (settings[lane][i][39:32] == offset) value = settings[lane][i][31:0];
    return value;
  endfunction

  function automatic logic [11:0] carrier_address(int lane, logic [7:0] offset);
    return 12'h400 + 12'(lane) * 12'h100 + {4'h0, offset};
  endfunction

  // SAMPLE DRIVERS
  bit          feed_on [4];
  bit          junk_on [4];
  int          fed [4];
  int          feed_limit [4];
  int          gap_permille [4];
  int          gap_longest [4];
  int          gap_left [4];
  logic [31:0] feed_random [4];

  // DECODER MODELS
  int          slots [4];
  int          free_min [4];
  int          free_max [4];
  bit          slot_hold [4];
  bit          credit_hold [4];
  int          occupied [4];
  int          outstanding [4];
  int          uncredited [4];           // free slots for which no credit has been sent
  int          inject [4];
  longint      slot_free_at [4][SLOT_MAX];
  int          slot_head [4];
  int          slot_tail [4];
  longint      slot_last [4];
  logic [31:0] decoder_random [4];

  // SYMBOL CHECKERS
  int          lane_mode [4];
  int          received [4];
  int          first_bad [4];
  int          mismatches [4];
  int          unlisted [4];             // symbols past the end of the list
  longint      quiet_from [4];
  int          beats_total [4];
  longint      credit_errors = 0;

  // CREDIT CONSERVATION
  // The link's share is counted at the ports alone: credits that it took, less beats that came back.
  int          link_held [4];
  bit          ready_last = 1'b0;        // dec_ready in the cycle of the pulses now on the port
  int          drop_lane = -1;           // bad input: this decoder loses one credit pulse
  longint      drop_after = 0;
  bit          drop_done = 1'b0;

  // ARBITRATION CHECK
  bit          arbitration_on = 1'b0;
  int          arbitration_weight [4];
  int          arbitration_current = -1;
  int          arbitration_run = 0;
  bit          arbitration_partial = 1'b1;
  int          arbitration_runs = 0;
  int          arbitration_cycles = 0;
  int          ready_pointer [4];

  // RESET MONITOR
  int          core_low_cycles = 0;
  int          core_high_cycles = 0;
  int          ready_fall_worst = 0;
  int          ready_rise_worst = 0;
  bit          ready_fall_seen = 1'b0;
  bit          ready_rise_seen = 1'b0;
  bit          ready_fault = 1'b0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      feed_on[c] = 1'b0;
      junk_on[c] = 1'b0;
      fed[c] = 0;
      feed_limit[c] = 0;
      gap_permille[c] = 0;
      gap_longest[c] = 1;
      gap_left[c] = 0;
      slots[c] = 32;
      free_min[c] = 0;
      free_max[c] = 0;
      slot_hold[c] = 1'b0;
      credit_hold[c] = 1'b0;
      occupied[c] = 0;
      outstanding[c] = 0;
      uncredited[c] = 32;
      link_held[c] = 0;
      inject[c] = 0;
      slot_head[c] = 0;
      slot_tail[c] = 0;
      slot_last[c] = 0;
      lane_mode[c] = MODE_IDLE;
      received[c] = 0;
      first_bad[c] = -1;
      mismatches[c] = 0;
      unlisted[c] = 0;
      quiet_from[c] = 0;
      beats_total[c] = 0;
      pair_count[c] = 0;
      symbol_count[c] = 0;
      setting_count[c] = 0;
      end_count[c] = 0;
      case_name[c] = "none";
      arbitration_weight[c] = 1;
      ready_pointer[c] = 0;
    end
  end

  function automatic string classify(int lane, int index, logic [31:0] got);
    for (int k = 1; k <= 64; k++)
      if (index + k < symbol_count[lane] && symbols[lane][index + k][31:0] == got)
        return $sformatf("it equals symbol %0d, so %0d symbols are missing before it", index + k, k);
    for (int k = 1; k <= 8; k++)
      if (index - k >= 0 && symbols[lane][index - k][31:0] == got)
        return $sformatf("it equals symbol %0d, so a symbol is repeated or out of order", index - k);
    return "it matches no nearby symbol, so the value is wrong";
  endfunction

  function automatic void check_symbol(int lane, logic [31:0] got);
    int index;
    index = received[lane];
    received[lane]++;
    if (lane_mode[lane] == MODE_PREFIX && first_bad[lane] >= 0) return;
    if (index >= symbol_count[lane]) begin
      // The list ends LAG steps before the last pair, so the last few symbols of a whole case have no entry.
      if (fed[lane] + LAG > pair_count[lane] && index < symbol_count[lane] + LAG) begin
        unlisted[lane]++;
        return;
      end
      if (lane_mode[lane] == MODE_PREFIX) first_bad[lane] = index;
      else begin
        mismatches[lane]++;
        if (mismatches[lane] <= PRINT_LIMIT)
          fail($sformatf("carrier %0d (%s): extra symbol %0d beyond the %0d of the case", lane,
                         case_name[lane], index, symbol_count[lane]));
      end
      return;
    end
    if (got !== symbols[lane][index][31:0]) begin
      if (lane_mode[lane] == MODE_PREFIX) first_bad[lane] = index;
      else begin
        mismatches[lane]++;
        if (mismatches[lane] <= PRINT_LIMIT)
          fail($sformatf("carrier %0d (%s): symbol %0d (step %0d) is %08h, expected %08h; %s", lane,
                         case_name[lane], index, symbols[lane][index][63:32], got, symbols[lane][index][31:0],
                         classify(lane, index, got)));
      end
    end
  endfunction

  function automatic void take_beat(int lane, logic [127:0] data);
    int delay;
    longint free_time;
    bit credited;
    beats_total[lane]++;
    link_held[lane]--;
    credited = outstanding[lane] > 0;
    if (!credited) begin
      credit_errors++;
      fail($sformatf("beat for carrier %0d without a credit (dec_ready %0b)", lane, dec_ready));
    end
    else outstanding[lane]--;
    if (occupied[lane] < SLOT_MAX - 1) begin
      if (!credited) uncredited[lane]--;
      decoder_random[lane] = xorshift(decoder_random[lane]);
      delay = free_min[lane];
      if (free_max[lane] > free_min[lane])
        delay += int'(decoder_random[lane] % (free_max[lane] - free_min[lane] + 1));
      free_time = cycle + delay;
      if (free_time < slot_last[lane]) free_time = slot_last[lane];
      slot_last[lane] = free_time;
      slot_free_at[lane][slot_tail[lane]] = free_time;
      slot_tail[lane] = (slot_tail[lane] + 1) % SLOT_MAX;
      occupied[lane]++;
    end
    if (lane_mode[lane] == MODE_IDLE && cycle >= quiet_from[lane]) begin
      mismatches[lane]++;
      if (mismatches[lane] <= PRINT_LIMIT) fail($sformatf("beat of carrier %0d while it is disabled", lane));
      return;
    end
    for (int i = 0; i < 4; i++) check_symbol(lane, data[32 * i +: 32]);
  endfunction

  function automatic int link_weight(int lane);
    return arbitration_weight[lane] == 0 ? 1 : arbitration_weight[lane];
  endfunction

  function automatic void check_arbitration();
    bit all_eligible;
    int lane;
    all_eligible = 1'b1;
    for (int c = 0; c < 4; c++) begin
      while (ready_pointer[c] < symbol_count[c] &&
             longint'(symbols[c][ready_pointer[c]][63:32]) + 2 * LAG <= longint'(fed[c]))
        ready_pointer[c]++;
      if (outstanding[c] < 16 || ready_pointer[c] - received[c] < 64 || lane_mode[c] != MODE_EXACT)
        all_eligible = 1'b0;
    end
    if (!all_eligible) begin
      arbitration_current = -1;
      return;
    end
    arbitration_cycles++;
    if (!dec_valid) begin
      fail("idle link cycle while every carrier holds credits and full beats");
      return;
    end
    lane = int'(dec_carrier);
    if (arbitration_current < 0) begin
      arbitration_current = lane;
      arbitration_run = 1;
      arbitration_partial = 1'b1;
    end
    else if (lane == arbitration_current) begin
      arbitration_run++;
      if (arbitration_run > link_weight(lane))
        fail($sformatf("carrier %0d kept the grant for %0d beats with weight %0d", lane, arbitration_run,
                       arbitration_weight[lane]));
    end
    else begin
      if (lane != (arbitration_current + 1) % 4)
        fail($sformatf("grant moved from carrier %0d to %0d while all were eligible", arbitration_current,
                       lane));
      if (!arbitration_partial && arbitration_run != link_weight(arbitration_current))
        fail($sformatf("carrier %0d got %0d beats in its turn, weight %0d", arbitration_current,
                       arbitration_run, arbitration_weight[arbitration_current]));
      if (!arbitration_partial) arbitration_runs++;
      arbitration_current = lane;
      arbitration_run = 1;
      arbitration_partial = 1'b0;
    end
  endfunction

  // Every credit of a decoder's slots is in one place while dec_ready is high: held by the link or spent
  // on a beat still on its way, in a slot with its beat, or not yet sent for a free slot. A slot count
  // lowered by a run shows as free slots below zero until the decoder's credits come back.
  function automatic void check_conservation(int lane);
    int total;
    total = link_held[lane] + occupied[lane] + uncredited[lane];
    if (total != slots[lane]) begin
      fail($sformatf("credits of carrier %0d not conserved at cycle %0d: link %0d (counter and beats on their way), slots holding beats %0d, free slots without a credit %0d, together %0d against %0d slots",
                     lane, cycle, link_held[lane], occupied[lane], uncredited[lane], total, slots[lane]));
      finish_bench();
    end
  endfunction

  function automatic logic [31:0] fold(logic [31:0] state, logic [31:0] value);
    return xorshift(state ^ value) + 32'h9E37_79B9;
  endfunction

  // BENCH CYCLE
  // Outputs are sampled and inputs driven at the falling edge, half a period away from every flop, so
  // the bench sees exactly the values of the cycle in every simulator. The steps of a run wait for
  // cycle_end rather than for the edge itself, so that what they change is always seen in the next cycle
  // and never raced against this block.
  event cycle_end;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end

    // reset rules of dec_ready
    if (!rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
      ready_rise_seen = 1'b0;
      if (dec_ready !== 1'b1 && !ready_fall_seen) begin
        ready_fall_seen = 1'b1;
        if (core_low_cycles > ready_fall_worst) ready_fall_worst = core_low_cycles;
      end
      if (dec_ready === 1'b1 && core_low_cycles > 9 && !ready_fault) begin
        ready_fault = 1'b1;
        fail("dec_ready still high 9 cycles after rst_n fell");
      end
    end
    else begin
      core_high_cycles++;
      core_low_cycles = 0;
      ready_fall_seen = 1'b0;
      if (dec_ready === 1'b1 && !ready_rise_seen) begin
        ready_rise_seen = 1'b1;
        if (core_high_cycles > ready_rise_worst) ready_rise_worst = core_high_cycles;
      end
      if (dec_ready !== 1'b1 && core_high_cycles > 17 && started && !ready_fault) begin
        ready_fault = 1'b1;
        fail("dec_ready still low 17 cycles after rst_n rose");
      end
    end

    if (started) begin
      if ($isunknown({dec_valid, dec_ready}) || (dec_valid && $isunknown(dec_carrier)))
        fail("dec_valid, dec_ready or dec_carrier unknown");

      // pulses of the cycle that ended, as the link takes them
      for (int c = 0; c < 4; c++) begin
        if (dec_ready !== 1'b1) link_held[c] = 0;
        else if (ready_last && dec_credit[c] === 1'b1 && link_held[c] < 127) link_held[c]++;
        if (dec_credit[c] === 1'b1) signature = fold(signature, {cycle[27:0], 2'(c), 2'b01});
      end

      // credits taken back
      for (int c = 0; c < 4; c++)
        if (dec_ready !== 1'b1) begin
          uncredited[c] += outstanding[c];
          outstanding[c] = 0;
        end

      if (arbitration_on) check_arbitration();

      if (dec_valid === 1'b1) begin
        signature = fold(signature, {cycle[29:0], dec_carrier});
        for (int i = 0; i < 4; i++) signature = fold(signature, dec_data[32 * i +: 32]);
        take_beat(int'(dec_carrier), dec_data);
      end

      // slots freed in order
      for (int c = 0; c < 4; c++)
        while (occupied[c] > 0 && !slot_hold[c] && slot_free_at[c][slot_head[c]] <= cycle) begin
          slot_head[c] = (slot_head[c] + 1) % SLOT_MAX;
          occupied[c]--;
          uncredited[c]++;
        end

      if (dec_ready === 1'b1)
        for (int c = 0; c < 4; c++) check_conservation(c);

      // credit pulses of this cycle
      for (int c = 0; c < 4; c++) begin
        if (inject[c] > 0) begin
          inject[c]--;
          dec_credit[c] <= 1'b1;
        end
        else if (dec_ready === 1'b1 && !credit_hold[c] && slots[c] - occupied[c] - outstanding[c] > 0) begin
          outstanding[c]++;
          uncredited[c]--;
          // The bad input: the decoder books the credit but the pulse never reaches the port.
          if (c == drop_lane && !drop_done && cycle >= drop_after) begin
            drop_done = 1'b1;
            $display("NOTE cycle %0d: credit pulse of carrier %0d dropped on purpose", cycle, c);
            dec_credit[c] <= 1'b0;
          end
          else dec_credit[c] <= 1'b1;
        end
        else dec_credit[c] <= 1'b0;
      end
    end
    ready_last = dec_ready === 1'b1;

    // sample pairs
    for (int c = 0; c < 4; c++) begin
      feed_random[c] = xorshift(feed_random[c]);
      if (gap_left[c] > 0) gap_left[c]--;
      else if (gap_permille[c] > 0 && int'(feed_random[c] % 1000) < gap_permille[c])
        gap_left[c] = 1 + int'((feed_random[c] >> 10) % gap_longest[c]);
      if (feed_on[c] && fed[c] < feed_limit[c] && gap_left[c] == 0) begin
        chn_valid[c] <= 1'b1;
        chn_data[48 * c +: 48] <= pairs[c][fed[c]];
        fed[c]++;
      end
      else begin
        chn_valid[c] <= junk_on[c] && feed_random[c][20];
        chn_data[48 * c +: 48] <= {feed_random[c][27:12], feed_random[c]};
      end
    end
    -> cycle_end;
  end

  // REGISTER PORT MONITOR
  logic        monitor_req = 1'b0;
  logic        monitor_ack = 1'b0;
  logic [31:0] monitor_rdata = '0;
  int          port_quiet = 0;

  // The monitor looks 1 ns after the requester has moved, and judges an edge of reg_ack by the request
  // that the port saw when it made that edge.
  always @(negedge reg_clk) begin
    #1.0;
    if (!reg_rst_n) port_quiet = 4;
    else if (port_quiet > 0) port_quiet--;
    else if (port_started) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      else begin
        if (reg_ack && !monitor_ack && !monitor_req) fail("reg_ack rose without a request");
        if (!reg_ack && monitor_ack && monitor_req) fail("reg_ack fell while reg_req was still high");
        if (reg_ack && monitor_ack && reg_rdata !== monitor_rdata) fail("reg_rdata changed while reg_ack was high");
      end
    end
    monitor_req = reg_req;
    monitor_ack = reg_ack;
    monitor_rdata = reg_rdata;
  end

  // REGISTER PORT TASKS
  event   request_raised;
  longint access_cycles = 0;
  longint answer_cycle = 0;                // reg_ack seen
  bit     answer_in_reset = 1'b0;          // reg_ack seen while reg_rst_n was low
  longint reset_cycle = 0;                 // last reset asserted
  longint ack_rise_cycle = 0;              // reg_ack last rose

  always @(posedge reg_ack) ack_rise_cycle = cycle;

  // A requester that follows the port reset drops its request when it sees reg_rst_n low, as logic in
  // that reset domain would. Otherwise it holds the request until the port answers.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit follow_reset, output logic [31:0] rdata, output bit done);
    int waited;
    longint raised;
    done = 1'b0;
    rdata = '0;
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    raised = cycle;
    -> request_raised;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (follow_reset && !reg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (waited > 100) begin
        fail($sformatf("no reg_ack for the %s of %03h", write ? "write" : "read", address));
        reg_req <= 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    answer_cycle = cycle;
    signature = fold(signature, rdata ^ cycle[31:0]);
    answer_in_reset = !reg_rst_n;
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (follow_reset && !reg_rst_n) break;
      if (reg_ack !== 1'b1) break;
      if (waited > 100) begin
        fail($sformatf("reg_ack stays high after the %s of %03h", write ? "write" : "read", address));
        return;
      end
    end
    done = 1'b1;
    access_cycles = cycle - raised;
    if (write && rdata !== '0) fail($sformatf("reg_rdata %08h after the write of %03h, expected 0", rdata, address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    reg_access(1'b1, address, data, 1'b0, rdata, done);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, 1'b0, data, done);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check(value === expected, $sformatf("%s reads %08h, expected %08h", what, value, expected));
  endtask

  // STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_end);
  endtask

  task automatic set_decoder(input int lane, input int slot_count, input int low, input int high);
    uncredited[lane] += slot_count - slots[lane];
    slots[lane] = slot_count;
    free_min[lane] = low;
    free_max[lane] = high;
  endtask

  task automatic set_gaps(input int lane, input int permille, input int longest);
    gap_permille[lane] = permille;
    gap_longest[lane] = longest < 1 ? 1 : longest;
  endtask

  task automatic program_lane(input int lane);
    for (int i = 0; i < setting_count[lane]; i++)
      reg_write(carrier_address(lane, settings[lane][i][39:32]), settings[lane][i][31:0]);
  endtask

  logic [3:0] enable_mask = '0;

  // Enabling restarts the checker and the stream of each new carrier at its first pair. The stream starts
  // after the write has been acknowledged, which comes back through the port's synchronizers well after
  // the core took the write.
  task automatic set_enable(input logic [3:0] mask, input int limit);
    logic [3:0] rising;
    logic [3:0] falling;
    rising = mask & ~enable_mask;
    falling = enable_mask & ~mask;
    for (int c = 0; c < 4; c++)
      if (rising[c]) begin
        junk_on[c] = 1'b0;
        feed_on[c] = 1'b0;
      end
    wait_cycles(8);
    for (int c = 0; c < 4; c++)
      if (rising[c]) begin
        received[c] = 0;
        first_bad[c] = -1;
        mismatches[c] = 0;
        unlisted[c] = 0;
        ready_pointer[c] = 0;
        lane_mode[c] = MODE_EXACT;
      end
    reg_write(ADDR_ENABLE, {28'h0, mask});
    enable_mask = mask;
    for (int c = 0; c < 4; c++)
      if (falling[c]) begin
        feed_on[c] = 1'b0;
        lane_mode[c] = MODE_IDLE;
        quiet_from[c] = cycle + QUIET;
      end
    wait_cycles(16);
    for (int c = 0; c < 4; c++)
      if (rising[c]) begin
        fed[c] = 0;
        feed_limit[c] = limit < pair_count[c] ? limit : pair_count[c];
        feed_on[c] = 1'b1;
      end
  endtask

  task automatic core_reset(input int length);
    @(cycle_end);
    rst_n <= 1'b0;
    reset_cycle = cycle;
    enable_mask = '0;
    for (int c = 0; c < 4; c++) begin
      feed_on[c] = 1'b0;
      if (lane_mode[c] != MODE_IDLE) quiet_from[c] = cycle + QUIET;
      lane_mode[c] = MODE_IDLE;
    end
    repeat (length) @(cycle_end);
    rst_n <= 1'b1;
    for (int c = 0; c < 4; c++) beats_total[c] = 0;
  endtask

  // The reset is driven like a flop output, so that a clock edge in the same instant still sees the value
  // from before it.
  task automatic port_reset();
    reset_cycle = cycle;
    reg_rst_n <= 1'b0;
    #80.0;
    if (reg_ack !== 1'b0) fail("reg_ack not low at the end of a port reset");
    reg_rst_n <= 1'b1;
  endtask

  task automatic first_reset();
    fork
      begin
        repeat (33) @(cycle_end);
        rst_n <= 1'b1;
        @(cycle_end);
        started = 1'b1;
      end
      begin
        #80.0;
        reg_rst_n <= 1'b1;
        repeat (5) @(negedge reg_clk);
        port_started = 1'b1;
      end
    join
    wait_cycles(20);
  endtask

  task automatic wait_fed(input logic [3:0] mask);
    bit busy;
    do begin
      @(cycle_end);
      busy = 1'b0;
      for (int c = 0; c < 4; c++)
        if (mask[c] && feed_on[c] && fed[c] < feed_limit[c]) busy = 1'b1;
    end while (busy);
  endtask

  task automatic wait_settled();
    bit busy;
    longint start;
    start = cycle;
    do begin
      @(cycle_end);
      busy = 1'b0;
      for (int c = 0; c < 4; c++)
        if (occupied[c] > 0 || slot_hold[c] || credit_hold[c] || slots[c] - outstanding[c] > 0) busy = 1'b1;
    end while (busy && cycle - start < 3000);
    wait_cycles(16);
  endtask

  task automatic cut_streams(input logic [3:0] mask, input int more);
    for (int c = 0; c < 4; c++)
      if (mask[c] && feed_limit[c] > fed[c] + more) feed_limit[c] = fed[c] + more;
  endtask

  // Wait for the streams of the mask to end and the link to drain, then check that the carriers delivered
  // their symbols in full and that the counters agree with the bench.
  task automatic finish_lanes(input logic [3:0] mask, input logic [3:0] prefix_lanes);
    int target [4];
    bit short;
    longint start;
    logic [31:0] value;
    int delivered;
    wait_fed(mask);
    for (int c = 0; c < 4; c++) target[c] = 4 * (expected_by(c, fed[c]) / 4);
    start = cycle;
    do begin
      @(cycle_end);
      short = 1'b0;
      for (int c = 0; c < 4; c++)
        if (mask[c] && !prefix_lanes[c] && received[c] < target[c]) short = 1'b1;
    end while (short && cycle - start < 6000);
    wait_cycles(200);

    for (int c = 0; c < 4; c++)
      if (mask[c] && !prefix_lanes[c]) begin
        reg_read(carrier_address(c, REG_SYMBOLS), value);
        delivered = int'(value);
        check(mismatches[c] == 0 && received[c] >= target[c] && received[c] == 4 * (delivered / 4) &&
              delivered <= possible_by(c, fed[c]) && delivered >= expected_by(c, fed[c]),
              $sformatf("carrier %0d (%s): %0d symbols on the link in order and equal to the model (%0d past the list), from %0d pairs; SYMBOLS %0d, between %0d and %0d; %0d mismatches",
                        c, case_name[c], received[c], unlisted[c], fed[c], delivered, expected_by(c, fed[c]),
                        possible_by(c, fed[c]), mismatches[c]));
        read_check(carrier_address(c, REG_STATUS), 32'h2, $sformatf("carrier %0d STATUS", c));
        if (fed[c] == pair_count[c]) check_end_state(c);
      end
    reg_read(ADDR_MERGE_OVF, value);
    check((value & {28'h0, mask & ~prefix_lanes}) == 0, $sformatf("MERGE_OVF %08h, no overflow expected", value));
    for (int c = 0; c < 4; c++)
      if (mask[c]) read_check(ADDR_BEATS + 12'(c), beats_total[c], $sformatf("BEATS_%0d", c));
    check_credits();
  endtask

  // A carrier that has consumed the last pair of its case takes no further step, so its loop and tap
  // registers hold what the model holds after the same pairs.
  task automatic check_end_state(input int lane);
    logic [31:0] value;
    logic [7:0] offset;
    int wrong;
    string first;
    wrong = 0;
    first = "";
    for (int i = 0; i < end_count[lane]; i++) begin
      offset = end_values[lane][i][39:32];
      reg_read(carrier_address(lane, offset), value);
      if (value !== end_values[lane][i][31:0]) begin
        wrong++;
        if (first == "") first = $sformatf(", first offset %02h reads %08h, expected %08h", offset, value,
                                           end_values[lane][i][31:0]);
      end
    end
    check(wrong == 0, $sformatf("carrier %0d (%s): LOOP_V, LOOP_I, CENTROID and the taps after the last pair equal the model's, %0d wrong%s",
                                lane, case_name[lane], wrong, first));
  endtask

  task automatic check_credits();
    logic [31:0] value;
    logic [31:0] expected;
    wait_settled();
    expected = '0;
    for (int c = 0; c < 4; c++) expected[8 * c +: 8] = 8'(outstanding[c]);
    read_check(ADDR_CREDITS, expected, "CREDITS against the credits each decoder holds out");
  endtask

  task automatic start_lanes(input logic [3:0] mask, input int limit);
    for (int c = 0; c < 4; c++)
      if (mask[c]) program_lane(c);
    set_enable(enable_mask | mask, limit);
  endtask

  // REGISTER MAP
  // Field bits of each carrier setting. Only these bits are written, so a read must return the value.
  function automatic logic [31:0] setting_mask(logic [7:0] offset);
    case (offset)
      REG_CTRL: return 32'h0000_007F;
      REG_RECIP: return 32'h000F_FFFF;
      REG_GAINS: return 32'h1F1F_1F1F;
      REG_RADIUS3, REG_HOLDOFF: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [7:0] setting_offset(int index);
    return index < 8 ? 8'(index) : REG_TAP_INIT + 8'(index - 8);
  endfunction

  function automatic bit carrier_register(logic [7:0] offset);
    return offset < 8'h08 || (offset >= REG_TAP_INIT && offset < REG_TAP_INIT + 8'(TAPS)) ||
           (offset >= REG_STATUS && offset <= REG_CENTROID) || (offset >= REG_TAP && offset < REG_TAP + 8'(TAPS));
  endfunction

  function automatic bit is_register(logic [11:0] address);
    if (address[11:10] == 2'b01) return carrier_register(address[7:0]);
    return address <= ADDR_CREDITS;
  endfunction

  // Addresses one bit away from a register: from the top's registers and from CTRL and TAP_INIT_0 of each
  // carrier in any bit, and from every register of carrier 0 in the offset bits.
  function automatic bit next_to_register(logic [11:0] address);
    logic [11:0] other;
    for (int b = 0; b < 12; b++) begin
      other = address ^ (12'h1 << b);
      if (other <= ADDR_CREDITS) return 1'b1;
      if (other[11:10] == 2'b01 && (other[7:0] == REG_CTRL || other[7:0] == REG_TAP_INIT)) return 1'b1;
      if (b < 8 && other[11:8] == 4'h4 && carrier_register(other[7:0])) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] pattern(int lane, logic [7:0] offset, bit inverse);
    logic [31:0] value;
    value = xorshift(xorshift(32'h6A09_E667 ^ {8'(lane), 16'h0, offset}));
    if (inverse) value = ~value;
    return value & setting_mask(offset);
  endfunction

  // Each bit of every setting of carrier 0, of M_NOM of every carrier and of WEIGHT must read back at 1 and
  // at 0.
  task automatic check_setting_patterns();
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0] offset;
    int lane;
    int wrong;
    string first;
    string which;
    for (int inverse = 0; inverse < 2; inverse++) begin
      if (inverse == 0) which = "first";
      else which = "inverse";
      for (int i = 0; i < 16; i++)
        reg_write(carrier_address(0, setting_offset(i)), pattern(0, setting_offset(i), inverse[0]));
      for (int c = 1; c < 4; c++) reg_write(carrier_address(c, REG_M_NOM), pattern(c, REG_M_NOM, inverse[0]));
      reg_write(ADDR_WEIGHT, pattern(4, ADDR_WEIGHT[7:0], inverse[0]) & 32'hFFFF);
      wrong = 0;
      first = "";
      for (int i = 0; i < 19; i++) begin
        lane = i < 16 ? 0 : i - 15;
        offset = i < 16 ? setting_offset(i) : REG_M_NOM;
        expected = pattern(lane, offset, inverse[0]);
        reg_read(carrier_address(lane, offset), value);
        if (value !== expected) begin
          wrong++;
          if (first == "") first = $sformatf(", first carrier %0d offset %02h reads %08h, expected %08h", lane, offset,
                                             value, expected);
        end
      end
      check(wrong == 0, $sformatf("carrier 0 settings and every M_NOM read back the %s pattern, %0d wrong%s", which,
                                  wrong, first));
      read_check(ADDR_WEIGHT, pattern(4, ADDR_WEIGHT[7:0], inverse[0]) & 32'hFFFF,
                 $sformatf("WEIGHT written with the %s pattern", which));
    end
    reg_write(ADDR_WEIGHT, 32'h0000_1111);
  endtask

  // Every address one bit away from a register must read 0 after a write, and the writes must change no
  // register. The carriers run, so that their read-only registers are not 0.
  task automatic check_holes(input logic [31:0] weight);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] random_state;
    logic [11:0] holes [$];
    logic [7:0] offset;
    int wrong;
    int count;
    string first;
    for (int address = 0; address < 4096; address++)
      if (!is_register(12'(address)) && next_to_register(12'(address))) holes.push_back(12'(address));
    random_state = 32'hBB67_AE85 ^ seed;
    foreach (holes[i]) begin
      random_state = xorshift(random_state);
      reg_write(holes[i], random_state);
    end
    wrong = 0;
    first = "";
    foreach (holes[i]) begin
      reg_read(holes[i], value);
      if (value !== 32'h0) begin
        wrong++;
        if (first == "") first = $sformatf(", first %03h reads %08h", holes[i], value);
      end
    end
    check(wrong == 0, $sformatf("%0d addresses next to a register read 0 after a write, %0d wrong%s", holes.size(),
                                wrong, first));

    read_check(ADDR_ENABLE, {28'h0, enable_mask}, "ENABLE after the writes next to it");
    read_check(ADDR_WEIGHT, weight, "WEIGHT after the writes next to it");
    read_check(ADDR_MERGE_OVF, 32'h0, "MERGE_OVF after the writes next to it");
    wrong = 0;
    count = 0;
    first = "";
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 16; i++) begin
        offset = setting_offset(i);
        if (c == 0 || offset == REG_CTRL || offset == REG_TAP_INIT) begin
          expected = case_setting(c, offset, 32'h0);
          reg_read(carrier_address(c, offset), value);
          count++;
          if (value !== expected) begin
            wrong++;
            if (first == "") first = $sformatf(", first carrier %0d offset %02h reads %08h, expected %08h", c, offset,
                                               value, expected);
          end
        end
      end
    check(wrong == 0, $sformatf("%0d settings keep their values after the writes next to them, %0d wrong%s", count,
                                wrong, first));
  endtask

  // RUNS
  task automatic run_workload();
    longint mark_first;
    longint mark_second;
    int counted_first [4];
    int counted_second [4];
    real rate [4];
    real total;
    real slowest;
    real span_ns;
    int shortest;
    watchdog_cycles = 60000;
    load_case(0, "qpsk_1212");
    load_case(1, "8psk_1212_p200");
    load_case(2, "16apsk_1212_m200");
    load_case(3, "32apsk_1212_mp");
    read_check(ADDR_ID, ID_VALUE, "ID");
    start_lanes(4'hF, PAIR_MAX);

    // Place the window at the end of the streams, so that it starts long after lock.
    shortest = pair_count[0];
    for (int c = 1; c < 4; c++) if (pair_count[c] < shortest) shortest = pair_count[c];
    mark_second = cycle + shortest - 300;
    mark_first = mark_second - 16000;
    check(mark_first - cycle > 7000, $sformatf("measuring window starts %0d cycles after the streams", mark_first - cycle));
    while (cycle < mark_first) @(cycle_end);
    for (int c = 0; c < 4; c++) counted_first[c] = received[c];
    $display("FIGURE window_start_ns %.1f", $realtime);
    while (cycle < mark_second) @(cycle_end);
    for (int c = 0; c < 4; c++) counted_second[c] = received[c];
    $display("FIGURE window_end_ns %.1f", $realtime);

    span_ns = (mark_second - mark_first) * period_ns;
    total = 0.0;
    slowest = 1.0e9;
    for (int c = 0; c < 4; c++) begin
      rate[c] = (counted_second[c] - counted_first[c]) * 1000.0 / span_ns;
      total += rate[c];
      if (rate[c] < slowest) slowest = rate[c];
      $display("NOTE carrier %0d delivers %.1f Msym/s on the link", c, rate[c]);
    end
    $display("FIGURE link_msym %.1f", total);
    $display("FIGURE carrier_msym %.1f", slowest);
    finish_lanes(4'hF, 4'h0);
  endtask

  task automatic run_low_rate();
    watchdog_cycles = 60000;
    for (int c = 0; c < 4; c++) load_case(c, "qpsk_100");
    set_gaps(0, 100, 3);
    set_gaps(1, 300, 6);
    set_gaps(2, 4, 300);
    set_gaps(3, 1000, 1);
    set_decoder(0, 1, 0, 0);
    set_decoder(1, 2, 20, 80);
    set_decoder(2, 4, 100, 200);
    set_decoder(3, 127, 0, 0);
    for (int c = 0; c < 4; c++) junk_on[c] = 1'b1;
    start_lanes(4'hF, 6000);
    finish_lanes(4'hF, 4'h0);
  endtask

  task automatic run_gaps();
    watchdog_cycles = 60000;
    load_case(0, "qpsk_1212");
    load_case(1, "8psk_1212_p200");
    load_case(2, "16apsk_1212_m200");
    load_case(3, "32apsk_1212_mp");
    set_gaps(0, 50, 3);
    set_gaps(1, 400, 8);
    set_gaps(2, 2, 400);
    set_gaps(3, 1000, 1);
    set_decoder(0, 8, 0, 10);
    set_decoder(2, 16, 0, 30);
    start_lanes(4'hF, 6000);
    finish_lanes(4'hF, 4'h0);
  endtask

  task automatic run_credits();
    logic [31:0] value;
    logic [31:0] expected;
    watchdog_cycles = 80000;
    load_case(0, "qpsk_1212");
    load_case(1, "8psk_1212_p200");
    load_case(2, "16apsk_1212_m200");
    load_case(3, "32apsk_1212_mp");
    set_decoder(0, 6, 0, 12);
    set_decoder(1, 64, 0, 0);
    set_decoder(2, 24, 30, 90);
    set_decoder(3, 127, 0, 3);
    for (int c = 0; c < 4; c++) program_lane(c);
    reg_write(ADDR_WEIGHT, 32'h0000_9052);
    arbitration_weight[0] = 2;
    arbitration_weight[1] = 5;
    arbitration_weight[2] = 0;
    arbitration_weight[3] = 9;
    set_enable(4'hF, PAIR_MAX);
    wait_cycles(2500);

    // backlog on every carrier, then all released at once
    for (int c = 0; c < 4; c++) set_decoder(c, 16, 0, 0);
    wait_cycles(700);
    // The carrier with the largest weight gets the largest backlog and the one with the smallest the
    // smallest, so that all four stay eligible for many turns without a merge overflow.
    slot_hold[3] = 1'b1;
    wait_cycles(150);
    slot_hold[0] = 1'b1;
    slot_hold[1] = 1'b1;
    wait_cycles(80);
    slot_hold[2] = 1'b1;
    wait_cycles(220);
    arbitration_on = 1'b1;
    for (int c = 0; c < 4; c++) begin
      set_decoder(c, 64, 0, 0);
      slot_hold[c] = 1'b0;
    end
    wait_cycles(700);
    arbitration_on = 1'b0;
    check(arbitration_runs >= 16,
          $sformatf("grant order and weights 2 5 0 9 over %0d cycles with every carrier eligible, %0d turns",
                    arbitration_cycles, arbitration_runs));
    wait_cycles(1500);
    read_check(ADDR_MERGE_OVF, 32'h0, "MERGE_OVF after the backlog drained");

    // counter saturation with the carrier stopped
    set_decoder(3, 127, 0, 0);
    set_enable(4'h7, PAIR_MAX);
    wait_cycles(300);
    reg_read(ADDR_CREDITS, value);
    check(value[30:24] == 7'd127 && outstanding[3] == 127, $sformatf("carrier 3 holds %0d credits, decoder gave %0d",
          value[30:24], outstanding[3]));
    inject[3] = 3;
    wait_cycles(20);
    reg_read(ADDR_CREDITS, value);
    check(value[30:24] == 7'd127, $sformatf("carrier 3 holds %0d credits after three more pulses at 127", value[30:24]));

    // core reset with partly full decoder slots
    for (int c = 0; c < 3; c++) set_decoder(c, 24, 60, 120);
    wait_cycles(600);
    for (int c = 0; c < 4; c++) slot_hold[c] = 1'b1;
    fork
      core_reset(32);
      begin
        wait_cycles(12);
        for (int c = 0; c < 4; c++) inject[c] = 12;
      end
    join
    wait_cycles(200);
    reg_read(ADDR_CREDITS, value);
    expected = '0;
    for (int c = 0; c < 4; c++) expected[8 * c +: 8] = slots[c] > occupied[c] ? 8'(slots[c] - occupied[c]) : 8'h0;
    check(value == expected, $sformatf("after the core reset CREDITS %08h, expected the free slots %08h (occupied %0d %0d %0d %0d)",
          value, expected, occupied[0], occupied[1], occupied[2], occupied[3]));
    for (int c = 0; c < 4; c++) slot_hold[c] = 1'b0;
    wait_cycles(500);
    check_credits();
    read_check(ADDR_WEIGHT, 32'h0000_1111, "WEIGHT after the core reset");
    read_check(ADDR_ENABLE, 32'h0, "ENABLE after the core reset");
    arbitration_weight = '{1, 1, 1, 1};

    // carriers back
    set_decoder(0, 6, 0, 12);
    set_decoder(1, 64, 0, 0);
    set_decoder(2, 24, 30, 90);
    set_decoder(3, 127, 0, 3);
    start_lanes(4'hF, 3000);
    finish_lanes(4'hF, 4'h0);
  endtask

  task automatic run_overflow();
    logic [31:0] value;
    logic [31:0] control;
    int stall_count;
    int hold_fed;
    int polls;
    watchdog_cycles = 60000;
    load_case(0, "qpsk_1212");
    load_case(1, "8psk_1212_p200");
    load_case(2, "16apsk_1212_m200");
    load_case(3, "32apsk_1212_mp");
    start_lanes(4'hF, PAIR_MAX);
    wait_cycles(1000);
    read_check(ADDR_MERGE_OVF, 32'h0, "MERGE_OVF before the overflow");

    // carrier 0 merge overflow
    lane_mode[0] = MODE_PREFIX;
    credit_hold[0] = 1'b1;

    // carrier 1 elastic overflow
    control = case_setting(1, REG_CTRL, 32'h7);
    hold_fed = fed[1];
    reg_write(carrier_address(1, REG_CTRL), control | 32'h8);
    polls = 0;
    do begin
      reg_read(carrier_address(1, REG_STATUS), value);
      polls++;
    end while (!value[0] && polls < 20);
    check(value[0] == 1'b1, $sformatf("carrier 1 STATUS.overflow sets with hold, STATUS %08h", value));
    reg_write(carrier_address(1, REG_STATUS), 32'h1);
    reg_read(carrier_address(1, REG_STATUS), value);
    check(value[0] == 1'b1, "carrier 1 STATUS.overflow stays set when cleared during the overflow");
    feed_limit[1] = fed[1];
    wait_cycles(4);
    reg_write(carrier_address(1, REG_CTRL), control);

    polls = 0;
    do begin
      reg_read(ADDR_MERGE_OVF, value);
      polls++;
    end while (!value[0] && polls < 40);
    check(value == 32'h1, $sformatf("MERGE_OVF sets for carrier 0 alone with its credits withheld, %08h", value));
    stall_count = received[0];
    check(outstanding[0] == 0, "carrier 0 used every credit before its merge buffer overflowed");
    reg_write(ADDR_MERGE_OVF, 32'h1);
    reg_read(ADDR_MERGE_OVF, value);
    check(value[0] == 1'b1, "MERGE_OVF stays set when cleared during the overflow");
    credit_hold[0] = 1'b0;
    wait_cycles(1500);
    check(first_bad[0] >= stall_count + 508 && first_bad[0] > 0,
          $sformatf("carrier 0: symbols equal to the model up to %0d, %0d after the stall at %0d, then the gap",
                    first_bad[0], first_bad[0] - stall_count, stall_count));
    reg_write(ADDR_WEIGHT, 32'h0000_1111);
    reg_write(ADDR_ENABLE, 32'h0000_000F);
    read_check(ADDR_MERGE_OVF, 32'h1, "MERGE_OVF after writes of ones to the neighbouring registers");
    reg_write(ADDR_MERGE_OVF, 32'h1);
    read_check(ADDR_MERGE_OVF, 32'h0, "MERGE_OVF after the overflow ended and a clear");

    // carrier 1 drained from its accepted pairs
    check(mismatches[1] == 0 && received[1] >= 4 * (expected_by(1, hold_fed + 64) / 4),
          $sformatf("carrier 1: %0d symbols equal to the model after the elastic overflow, at least %0d due",
                    received[1], 4 * (expected_by(1, hold_fed + 64) / 4)));
    reg_read(carrier_address(1, REG_SYMBOLS), value);
    check(received[1] == 4 * (int'(value) / 4), $sformatf("carrier 1: SYMBOLS %0d against %0d on the link", value, received[1]));
    reg_read(carrier_address(1, REG_STATUS), value);
    check(value == 32'h3, $sformatf("carrier 1 STATUS %08h keeps overflow after the hold", value));
    reg_write(carrier_address(1, REG_STATUS), 32'h1);
    read_check(carrier_address(1, REG_STATUS), 32'h2, "carrier 1 STATUS after a clear");

    // both carriers again from the start
    set_enable(4'hC, PAIR_MAX);
    wait_cycles(100);
    set_enable(4'hF, 4000);
    cut_streams(4'hC, 4000);
    finish_lanes(4'hF, 4'h0);
  endtask

  task automatic run_retune();
    logic [31:0] value;
    logic [31:0] tuning;
    logic [31:0] gains;
    watchdog_cycles = 80000;
    load_case(0, "qpsk_1212");
    load_case(1, "8psk_1212_p200");
    load_case(2, "16apsk_1212_m200");
    load_case(3, "32apsk_1212_mp");
    set_decoder(1, 12, 0, 20);
    start_lanes(4'hF, PAIR_MAX);
    wait_cycles(2000);

    // shadowed settings of a running carrier
    tuning = case_setting(3, REG_M_NOM, 32'h0);
    gains = case_setting(3, REG_GAINS, 32'h0);
    reg_write(carrier_address(3, REG_M_NOM), tuning ^ 32'h0100_0000);
    reg_write(carrier_address(3, REG_GAINS), 32'h0101_0101);
    read_check(carrier_address(3, REG_M_NOM), tuning ^ 32'h0100_0000, "carrier 3 M_NOM written while enabled");
    read_check(carrier_address(3, REG_GAINS), 32'h0101_0101, "carrier 3 GAINS written while enabled");
    wait_cycles(400);
    reg_write(carrier_address(3, REG_M_NOM), tuning);
    reg_write(carrier_address(3, REG_GAINS), gains);

    // carrier 2 retuned
    set_enable(4'hB, PAIR_MAX);
    read_check(carrier_address(2, REG_STATUS), 32'h0, "carrier 2 STATUS while disabled");
    junk_on[2] = 1'b1;
    wait_cycles(QUIET + 16);
    load_case(2, "8psk_600_retune");
    program_lane(2);
    set_enable(4'hF, PAIR_MAX);
    wait_fed(4'h4);
    cut_streams(4'hB, 200);
    finish_lanes(4'hF, 4'h0);

    // settings at the ends of their ranges
    set_enable(4'h0, PAIR_MAX);
    wait_cycles(QUIET + 16);
    load_case(0, "qpsk_1212_centroid");
    load_case(1, "qpsk_1212_open");
    load_case(2, "32apsk_1212_narrow");
    load_case(3, "qpsk_1212_rails");
    start_lanes(4'hF, PAIR_MAX);
    finish_lanes(4'hF, 4'h0);
  endtask

  task automatic run_fixed();
    logic [31:0] value;
    watchdog_cycles = 100000;
    load_case(0, "64apsk_1212_fixed");
    load_case(1, "32apsk_1212_mp");
    load_case(2, "64apsk_1212_fixed");
    load_case(3, "8psk_1212_p200");

    // reset values
    read_check(ADDR_ID, ID_VALUE, "ID");
    read_check(ADDR_ENABLE, 32'h0, "ENABLE reset value");
    read_check(ADDR_WEIGHT, 32'h0000_1111, "WEIGHT reset value");
    read_check(ADDR_MERGE_OVF, 32'h0, "MERGE_OVF reset value");
    for (int c = 0; c < 4; c++) read_check(ADDR_BEATS + 12'(c), 32'h0, $sformatf("BEATS_%0d reset value", c));
    read_check(ADDR_CREDITS, 32'h2020_2020, "CREDITS after the decoders gave 32 each");
    for (int c = 0; c < 4; c++) begin
      read_check(carrier_address(c, REG_CTRL), 32'h7, $sformatf("carrier %0d CTRL reset value", c));
      read_check(carrier_address(c, REG_RECIP), 32'h0001_0000, $sformatf("carrier %0d RECIP reset value", c));
      read_check(carrier_address(c, REG_TAP_INIT + 8'(CENTRE_TAP)), 32'h0000_4000,
                 $sformatf("carrier %0d TAP_INIT_%0d reset value", c, CENTRE_TAP));
    end
    for (int offset = 1; offset < 8; offset++)
      if (offset != 2) read_check(carrier_address(2, 8'(offset)), 32'h0, $sformatf("carrier 2 offset %02h reset value", offset));
    for (int i = 0; i < TAPS; i++)
      if (i != CENTRE_TAP) read_check(carrier_address(1, REG_TAP_INIT + 8'(i)), 32'h0, $sformatf("carrier 1 TAP_INIT_%0d reset value", i));
    for (int offset = 32; offset < 37; offset++)
      read_check(carrier_address(3, 8'(offset)), 32'h0, $sformatf("carrier 3 offset %02h reset value", offset));

    // addresses without a register, and read-only registers
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    read_check(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_BEATS, 32'h1234_5678);
    read_check(ADDR_BEATS, 32'h0, "BEATS_0 after a write");
    reg_write(carrier_address(0, REG_SYMBOLS), 32'h1234_5678);
    read_check(carrier_address(0, REG_SYMBOLS), 32'h0, "carrier 0 SYMBOLS after a write");
    begin
      logic [11:0] holes [12];
      holes = '{12'h009, 12'h0FF, 12'h100, 12'h3FF, 12'h408, 12'h418, 12'h525, 12'h638, 12'h7FF, 12'h800,
                12'hC01, 12'hFFF};
      for (int i = 0; i < 12; i++) begin
        reg_write(holes[i], 32'hA5A5_5A5A ^ i);
        read_check(holes[i], 32'h0, $sformatf("address %03h without a register", holes[i]));
      end
    end

    check_setting_patterns();

    start_lanes(4'hF, 5000);
    finish_lanes(4'hF, 4'h0);
    for (int c = 0; c < 4; c += 2)
      for (int i = 0; i < TAPS; i++)
        read_check(carrier_address(c, REG_TAP + 8'(i)), case_setting(c, REG_TAP_INIT + 8'(i), 32'h0),
                   $sformatf("carrier %0d TAP_%0d held at TAP_INIT", c, i));
    check_holes(32'h0000_1111);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit done;
    watchdog_cycles = 60000;
    load_case(0, "qpsk_1212");
    load_case(1, "8psk_1212_p200");
    load_case(2, "16apsk_1212_m200");
    load_case(3, "32apsk_1212_mp");
    reg_write(ADDR_WEIGHT, 32'h0000_3412);
    start_lanes(4'hF, PAIR_MAX);
    wait_cycles(2000);
    set_decoder(1, 16, 150, 300);
    wait_cycles(200);

    // a read pending across the reset
    fork
      reg_access(1'b0, ADDR_ID, '0, 1'b0, value, done);
      begin
        @(request_raised);
        wait_cycles(8);
        for (int c = 0; c < 4; c++) junk_on[c] = 1'b1;
        core_reset(32);
      end
    join
    check(done && value == ID_VALUE, $sformatf("read of ID pending across the core reset returns %08h", value));
    wait_cycles(40);
    read_check(ADDR_WEIGHT, 32'h0000_1111, "WEIGHT after the core reset");
    read_check(ADDR_ENABLE, 32'h0, "ENABLE after the core reset");
    read_check(ADDR_MERGE_OVF, 32'h0, "MERGE_OVF after the core reset");
    for (int c = 0; c < 4; c++) read_check(ADDR_BEATS + 12'(c), 32'h0, $sformatf("BEATS_%0d after the core reset", c));
    for (int c = 0; c < 4; c++) begin
      read_check(carrier_address(c, REG_CTRL), 32'h7, $sformatf("carrier %0d CTRL after the core reset", c));
      read_check(carrier_address(c, REG_M_NOM), 32'h0, $sformatf("carrier %0d M_NOM after the core reset", c));
    end
    read_check(carrier_address(2, REG_TAP_INIT + 8'(CENTRE_TAP)), 32'h0000_4000, "carrier 2 centre TAP_INIT after the core reset");
    read_check(carrier_address(2, REG_SYMBOLS), 32'h0, "carrier 2 SYMBOLS after the core reset");

    // an access in the first cycle after the reset
    core_reset(32);
    reg_write(ADDR_WEIGHT, 32'h0000_2143);
    read_check(ADDR_WEIGHT, 32'h0000_2143, "WEIGHT written in the first cycle after a core reset");

    // a write raised during the reset
    fork
      core_reset(32);
      begin
        wait_cycles(2);
        reg_write(ADDR_WEIGHT, 32'h0000_4321);
      end
    join
    read_check(ADDR_WEIGHT, 32'h0000_4321, "WEIGHT written during a core reset");
    fork
      core_reset(32);
      begin
        wait_cycles(2);
        reg_write(carrier_address(0, REG_HOLDOFF), 32'h0000_5A3C);
      end
    join
    read_check(carrier_address(0, REG_HOLDOFF), 32'h0000_5A3C, "carrier 0 HOLDOFF written during a core reset");
    check(ready_fall_worst <= 9 && ready_rise_worst <= 17,
          $sformatf("dec_ready fell %0d and rose %0d cycles after rst_n at worst", ready_fall_worst, ready_rise_worst));
    for (int c = 0; c < 4; c++) junk_on[c] = 1'b0;

    set_decoder(1, 16, 0, 20);
    start_lanes(4'hF, 3000);
    finish_lanes(4'hF, 4'h0);
  endtask

  task automatic run_port_reset();
    logic [31:0] value;
    logic [31:0] holdoff;
    bit done;
    watchdog_cycles = 60000;
    load_case(0, "qpsk_1212");
    load_case(1, "8psk_1212_p200");
    load_case(2, "16apsk_1212_m200");
    load_case(3, "32apsk_1212_mp");
    reg_write(ADDR_WEIGHT, 32'h0000_2413);
    start_lanes(4'hF, PAIR_MAX);
    wait_cycles(1500);

    // a write abandoned by the reset, then an access in the first cycle after it
    holdoff = case_setting(0, REG_HOLDOFF, 32'h0);
    fork
      reg_access(1'b1, carrier_address(0, REG_HOLDOFF), 32'h0000_1234, 1'b1, value, done);
      begin
        @(request_raised);
        wait_cycles(30);
        port_reset();
        read_check(ADDR_ENABLE, 32'hF, "ENABLE read in the first cycle after a port reset");
      end
    join
    reg_read(carrier_address(0, REG_HOLDOFF), value);
    check(value == holdoff || value == 32'h0000_1234,
          $sformatf("carrier 0 HOLDOFF %08h after an abandoned write", value));
    reg_write(carrier_address(0, REG_HOLDOFF), holdoff);

    // a read raised during the reset and held
    fork
      port_reset();
      begin
        #20.0;
        reg_access(1'b0, carrier_address(2, REG_CTRL), '0, 1'b0, value, done);
      end
    join
    check(done && value == case_setting(2, REG_CTRL, 32'h7),
          $sformatf("read of carrier 2 CTRL raised during a port reset returns %08h", value));

    // registers keep their values
    read_check(ADDR_WEIGHT, 32'h0000_2413, "WEIGHT after the port resets");
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < setting_count[c]; i++) begin
        logic [7:0] offset;
        offset = settings[c][i][39:32];
        read_check(carrier_address(c, offset), case_setting(c, offset, 32'h0),
                   $sformatf("carrier %0d offset %02h after the port resets", c, offset));
      end
    cut_streams(4'hF, 400);
    finish_lanes(4'hF, 4'h0);
  endtask

  // One access of a reset sweep: reads of ID and CTRL, writes of WEIGHT and HOLDOFF, and reads of WEIGHT
  // and HOLDOFF, which a core reset changes.
  task automatic sweep_access(input int kind, input int read_lane, input int write_lane, input bit follow_reset,
                              input logic [31:0] data, output bit done, output logic [31:0] value);
    case (kind)
      0: reg_access(1'b0, ADDR_ID, '0, follow_reset, value, done);
      1: reg_access(1'b0, carrier_address(read_lane, REG_CTRL), '0, follow_reset, value, done);
      2: reg_access(1'b1, ADDR_WEIGHT, data, follow_reset, value, done);
      3: reg_access(1'b1, carrier_address(write_lane, REG_HOLDOFF), data, follow_reset, value, done);
      4: reg_access(1'b0, ADDR_WEIGHT, '0, follow_reset, value, done);
      default: reg_access(1'b0, carrier_address(read_lane, REG_HOLDOFF), '0, follow_reset, value, done);
    endcase
  endtask

  task automatic measure_transfer(output int length);
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    length = int'(access_cycles) + 2;
    $display("NOTE a register transfer takes %0d clk cycles from the rise of reg_req to the fall of reg_ack", access_cycles);
  endtask

  // An access that reg_ack answers after rst_n has fallen was pending during the reset, so it must act on
  // the registers as they are after it: a write is in force and a read returns the reset value. One
  // answered before the reset has a read of the old value, and its write may stand or be cleared.
  task automatic run_core_sweep();
    int length;
    int wrong;
    int reported;
    int kind;
    int lane;
    bit done;
    bit after;
    longint answer_rise;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] random_state;
    watchdog_cycles = 80000;
    random_state = 32'h1234_5678 ^ seed;
    measure_transfer(length);
    wrong = 0;
    reported = 0;
    for (int offset = 0; offset <= length; offset++) begin
      kind = offset % 6;
      lane = (offset / 6) % 4;
      random_state = xorshift(random_state);
      data = kind == 2 ? {16'h0, random_state[15:0]} : {16'h0, random_state[31:16]};
      if (data == 32'h1111 || data == 32'h0) data = 32'h0000_5A5A;
      if (kind == 4) reg_write(ADDR_WEIGHT, data);
      if (kind == 5) reg_write(carrier_address(lane, REG_HOLDOFF), data);
      fork
        sweep_access(kind, lane, lane, 1'b0, data, done, value);
        begin
          @(request_raised);
          wait_cycles(offset);
          core_reset(32);
        end
      join
      answer_rise = ack_rise_cycle;
      after = answer_rise >= reset_cycle;
      if (!done) wrong++;
      else case (kind)
        0: if (value != ID_VALUE) wrong++;
        1: if (value != 32'h7) wrong++;
        2: begin
          reg_read(ADDR_WEIGHT, value);
          if (value != data && (after || value != 32'h1111)) wrong++;
        end
        3: begin
          reg_read(carrier_address(lane, REG_HOLDOFF), value);
          if (value != data && (after || value != 32'h0)) wrong++;
        end
        4: if (value != (after ? 32'h1111 : data)) wrong++;
        default: if (value != (after ? 32'h0 : data)) wrong++;
      endcase
      if (wrong > reported) begin
        reported = wrong;
        if (wrong <= 5)
          $display("NOTE core reset at cycle %0d, %0d cycles into a transfer, access kind %0d: done %0b, %s %08h, reg_ack rose at cycle %0d",
                   reset_cycle, offset, kind, done, kind == 2 || kind == 3 ? "then read" : "read", value, answer_rise);
      end
    end
    check(wrong == 0, $sformatf("core reset at each of %0d cycles of a register transfer: %0d wrong or lost accesses", length + 1, wrong));
    check(ready_fall_worst <= 9 && ready_rise_worst <= 17,
          $sformatf("dec_ready fell %0d and rose %0d cycles after rst_n at worst", ready_fall_worst, ready_rise_worst));

    // both resets together in mid-traffic
    load_case(0, "qpsk_1212");
    load_case(3, "32apsk_1212_mp");
    start_lanes(4'h9, PAIR_MAX);
    wait_cycles(1500);
    fork
      reg_access(1'b0, ADDR_ID, '0, 1'b0, value, done);
      begin
        @(request_raised);
        wait_cycles(20);
        fork
          core_reset(32);
          port_reset();
        join
      end
    join
    check(done && value == ID_VALUE, $sformatf("read of ID held across both resets returns %08h", value));
    fork
      core_reset(32);
      port_reset();
    join
    read_check(carrier_address(3, REG_CTRL), 32'h7, "carrier 3 CTRL read in the first cycle after both resets");
    start_lanes(4'h9, 3000);
    finish_lanes(4'h9, 4'h0);
  endtask

  task automatic run_port_sweep();
    int length;
    int wrong;
    int reported;
    int kind;
    bit hold;
    bit done;
    bit after_done;
    logic [31:0] value;
    logic [31:0] after_value;
    logic [31:0] data;
    logic [31:0] weight;
    logic [31:0] holdoff;
    logic [31:0] random_state;
    logic [31:0] control;
    watchdog_cycles = 100000;
    random_state = 32'h8765_4321 ^ seed;
    load_case(0, "qpsk_1212");
    load_case(1, "8psk_1212_p200");
    set_gaps(0, 300, 4);
    set_gaps(1, 500, 4);
    start_lanes(4'h3, PAIR_MAX);
    control = case_setting(1, REG_CTRL, 32'h7);
    weight = 32'h1111;
    holdoff = 32'h0;
    measure_transfer(length);
    wrong = 0;
    reported = 0;
    for (int offset = 0; offset <= length; offset++) begin
      hold = offset[0];
      kind = (offset / 2) % 4;
      random_state = xorshift(random_state);
      data = {16'h0, random_state[15:0]};
      after_done = 1'b1;
      after_value = ID_VALUE;
      fork
        sweep_access(kind, 1, 3, !hold, data, done, value);
        begin
          @(request_raised);
          wait_cycles(offset);
          port_reset();
          if (!hold) reg_access(1'b0, ADDR_ID, '0, 1'b0, after_value, after_done);
        end
      join
      if (!after_done || after_value != ID_VALUE) wrong++;
      if (hold && !done) wrong++;
      case (kind)
        0: if (done && value != ID_VALUE) wrong++;
        1: if (done && value != control) wrong++;
        2: begin
          reg_read(ADDR_WEIGHT, value);
          if (value == data) weight = data;
          else if (hold || value != weight) wrong++;
        end
        default: begin
          reg_read(carrier_address(3, REG_HOLDOFF), value);
          if (value == data) holdoff = data;
          else if (hold || value != holdoff) wrong++;
        end
      endcase
      if (wrong > reported) begin
        string request;
        if (hold) request = "held";
        else request = "abandoned";
        reported = wrong;
        if (wrong <= 5)
          $display("NOTE port reset at cycle %0d, %0d cycles into a transfer, %s request, access kind %0d: done %0b, read %08h, answer at cycle %0d%s, then ID %08h",
                   reset_cycle, offset, request, kind, done, value, answer_cycle,
                   answer_in_reset ? " with reg_rst_n low" : "", after_value);
      end
    end
    check(wrong == 0, $sformatf("port reset at each of %0d cycles of a register transfer: %0d wrong or lost accesses", length + 1, wrong));
    read_check(carrier_address(1, REG_CTRL), control, "carrier 1 CTRL after the port resets");
    read_check(ADDR_ENABLE, 32'h3, "ENABLE after the port resets");
    cut_streams(4'h3, 400);
    finish_lanes(4'h3, 4'h0);
  endtask

  // MAIN
  int start_kind;
  int start_seed;

  initial begin : main
    seed = seed_setting();
    period_ns = period_setting();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    repeat_arguments = $sformatf("+test=%s +seed=%0d +period_ns=%0.4f", test_name, seed, period_ns);

    // Random start values follow the simulator's own seed, which the bench cannot set. It prints what it
    // can see of them, so that a run can be repeated with the same start.
    if ($value$plusargs("verilator+rand+reset+%d", start_kind)) begin
      if (!$value$plusargs("verilator+seed+%d", start_seed)) start_seed = 0;
      repeat_arguments = {repeat_arguments, $sformatf(" +verilator+rand+reset+%0d +verilator+seed+%0d", start_kind, start_seed)};
      if (start_kind == 2 && start_seed != int'(seed))
        $display("NOTE start values drawn from seed %0d, not from the bench seed %0d", start_seed, seed);
    end
    if ($value$plusargs("drop_credit=%d", drop_lane)) begin
      if (!$value$plusargs("drop_after=%d", drop_after)) drop_after = 1000;
      repeat_arguments = {repeat_arguments, $sformatf(" +drop_credit=%0d +drop_after=%0d", drop_lane, drop_after)};
    end
    for (int c = 0; c < 4; c++) begin
      feed_random[c] = 32'h9E37_79B9 * (c + 1) ^ seed;
      decoder_random[c] = 32'h85EB_CA6B * (c + 1) ^ (seed << 8);
      if (feed_random[c] == 0) feed_random[c] = 1;
      if (decoder_random[c] == 0) decoder_random[c] = 1;
    end
    $display("NOTE run %s, seed %0d, clk period %.4f ns, first reg_clk edge at %.4f ns", test_name, seed, period_ns,
             register_clock_phase(seed));
    $display("NOTE repeat with %s", repeat_arguments);
    first_reset();
    case (test_name)
      "workload": run_workload();
      "low_rate": run_low_rate();
      "gaps": run_gaps();
      "credits": run_credits();
      "overflow": run_overflow();
      "retune": run_retune();
      "fixed": run_fixed();
      "core_reset": run_core_reset();
      "port_reset": run_port_reset();
      "core_sweep": run_core_sweep();
      "port_sweep": run_port_sweep();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
