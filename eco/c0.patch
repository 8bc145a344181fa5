--- a/rtl/carrier/str_centroid.sv
+++ b/rtl/carrier/str_centroid.sv
@@ -1,4 +1,4 @@
-// Energy-weighted tap position against the centre, renewed every EQ_TAPS steps.
+// Energy-weighted tap position against the centre tap, renewed every EQ_TAPS steps.
 module str_centroid #(
   parameter int EQ_TAPS = 8
 ) (
@@ -53,7 +53,7 @@
   logic [31:0]          total;
   logic                 centroid_clk;
 
-  assign weight = $signed({1'b0, power_tap, 1'b0}) - (QW+2)'(EQ_TAPS - 1);
+  assign weight = $signed({1'b0, power_tap, 1'b0}) - (QW+2)'(2 * (EQ_TAPS / 2));
   assign term = 32'(weight) * $signed({9'h000, power_re}) + 32'(weight) * $signed({9'h000, power_im});
   assign total = ((power_tap == '0) ? 32'sd0 : sum) + term;
 
--- a/model/str_carrier.py
+++ b/model/str_carrier.py
@@ -311,7 +311,7 @@
     def step(self, acc):
         self.delayed = self.value
         q, power = self.entry
-        term = (2 * q - (self.taps - 1)) * power
+        term = 2 * (q - self.taps // 2) * power
         if q == self.taps - 1:
             self.value = self.partial + term
         self.partial = term if q == 0 else self.partial + term
--- a/model/cases.py
+++ b/model/cases.py
@@ -70,6 +70,11 @@
 FIXED_TAPS = [(0.004, -0.002), (-0.006, 0.003), (0.010, 0.005), (-0.020, 0.004),
               (0.980, 0.010), (0.015, -0.006), (-0.008, 0.002), (0.003, 0.001)]
 
+
+def unity_on(tap):
+    return [(1.0, 0.0) if i == tap else (0.0, 0.0) for i in range(EQ_TAPS)]
+
+
 CASES = {case.name: case for case in [
     Case('qpsk_1212', 'qpsk', 1.212e9, seed=11, esn0_db=16.0),
     Case('8psk_1212_p200', '8psk', 1.212e9, ppm=200.0, seed=12, esn0_db=20.0),
@@ -85,14 +90,17 @@
     # Short cases that need not lock. They exist so that the symbols depend on settings that the
     # cases above never use: the loop open, gain shifts above 16, an integrator driven against both
     # limits with a large centroid term, an LMS step that drives the tap accumulators against both
-    # limits, and a centroid term whose low bits reach an integrator that stays in range.
+    # limits, and a centroid term whose low bits reach an integrator that stays in range. The reset taps
+    # give a centroid of about 0, so the two centroid cases load 1.0 one tap off the centre tap, which puts
+    # C near -2^21 on tap 3 and +2^21 on tap 5.
     Case('qpsk_1212_open', 'qpsk', 1.212e9, pairs=3000, seed=31, esn0_db=16.0, amplitude=0.5, loop_en=0,
          lms_shift=0, holdoff=0, locks=False),
     Case('32apsk_1212_narrow', '32apsk', 1.212e9, pairs=3000, seed=32, esn0_db=25.0, kp_shift=18,
          ki_shift=24, kc_shift=20, locks=False),
     Case('qpsk_1212_rails', 'qpsk', 1.212e9, pairs=3000, seed=33, esn0_db=16.0, kp_shift=20, ki_shift=0,
-         kc_shift=6, locks=False),
-    Case('qpsk_1212_centroid', 'qpsk', 1.212e9, pairs=3000, seed=34, esn0_db=16.0, kc_shift=8, locks=False),
+         kc_shift=6, locks=False, taps=unity_on(EQ_TAPS // 2 + 1)),
+    Case('qpsk_1212_centroid', 'qpsk', 1.212e9, pairs=3000, seed=34, esn0_db=16.0, kc_shift=8, locks=False,
+         taps=unity_on(EQ_TAPS // 2 - 1)),
 ]}
 
 # LOCK RUNS
--- a/tb/str_top_tb.sv
+++ b/tb/str_top_tb.sv
@@ -199,7 +199,9 @@
 
   task automatic load_case(input int lane, input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    string cases;
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/";
+    folder = {cases, name, "/"};
     pair_file[0] = '1;
     symbol_file[0] = '1;
     setting_file[0] = '1;
--- a/tests/unit/str_centroid/str_centroid_tb.sv
+++ b/tests/unit/str_centroid/str_centroid_tb.sv
@@ -1,82 +1,190 @@
-// Unit test of the tap centroid against a reference of its equations.
+// Unit test of the tap centroid at every tap count from 4 to 8 against a reference of its equations.
 module str_centroid_tb;
 
-  localparam int N = 8;
-  localparam longint CENTRE = 64'(N - 1);
+  localparam int FIRST = 4;
+  localparam int LAST = 8;
   localparam int CYCLES = 40000;
-
-  logic               clk;
-  logic               rst_n;
-  logic               adv;
-  logic               scan_en;
-  logic [N-1:0][23:0] acc;
-  logic [31:0]        centroid;
+  localparam int SPAN = 64;                          // cycles that one stimulus pattern is held
+  localparam logic [23:0] FULL = {12'h800, 12'h800};
+  localparam logic [23:0] UNITY = {12'h000, 12'h400};
+  localparam longint FULL_POWER = 64'sd1 <<< 23;  // the power of a full-scale tap
+
+  // STIMULUS PATTERNS
+  typedef enum int {
+    RANDOM,                                          // random words, some taps at full scale
+    ALL_FULL,                                        // every tap at full scale
+    EARLY_FULL,                                      // full scale on the taps before the centre tap
+    LATE_FULL,                                       // full scale from the centre tap on
+    ONE_FULL,                                        // full scale on one tap
+    CENTRE_UNITY,                                    // 1.0 on the centre tap, as TAP_INIT loads it
+    PATTERNS
+  } pattern_t;
+
+  logic                  clk;
+  logic                  rst_n;
+  logic                  adv;
+  logic                  scan_en;
+  logic [LAST-1:0][23:0] words;
+  pattern_t              pattern;
+  int                    full_tap;
+  logic                  checking;
+  logic                  done;
+  int                    failures;
 
   initial begin
     clk = 1'b0;
     forever #5 clk = ~clk;
   end
 
-  str_centroid #(.EQ_TAPS(N)) u_dut (.*);
+  for (genvar n = FIRST; n <= LAST; n++) begin : g_taps
+    localparam int CENTRE = n / 2;
 
-  // REFERENCE STATE
-  int          tap;
-  int          power_tap;
-  longint      power;
-  longint      sum;
-  logic [31:0] ref_centroid;
-  int          errors = 0;
-  int          renewals = 0;
-
-  task automatic reference_step();
-    longint term;
-    longint tap_re;
-    longint tap_im;
-    term = (2 * longint'(power_tap) - CENTRE) * power;
-    if (power_tap == N - 1) begin
-      ref_centroid = 32'(sum + term);
-      renewals++;
-    end
-    sum = (power_tap == 0) ? term : longint'($signed(32'(sum + term)));
-    tap_re = longint'($signed(acc[tap][11:0]));
-    tap_im = longint'($signed(acc[tap][23:12]));
-    power_tap = tap;
-    power = tap_re * tap_re + tap_im * tap_im;
-    tap = (tap + 1) % N;
-  endtask
+    logic [n-1:0][23:0] acc;
+    logic [31:0]        centroid;
 
-  initial begin
-    scan_en = 1'b0;
-    adv = 1'b0;
-    acc = '0;
+    always_comb begin
+      for (int i = 0; i < n; i++) begin
+        case (pattern)
+          ALL_FULL:     acc[i] = FULL;
+          EARLY_FULL:   acc[i] = (i < CENTRE) ? FULL : '0;
+          LATE_FULL:    acc[i] = (i >= CENTRE) ? FULL : '0;
+          ONE_FULL:     acc[i] = (i == full_tap) ? FULL : '0;
+          CENTRE_UNITY: acc[i] = (i == CENTRE) ? UNITY : '0;
+          default:      acc[i] = words[i];
+        endcase
+      end
+    end
 
-    for (int cycle = 0; cycle < CYCLES; cycle++) begin
-      @(negedge clk);
-      rst_n = !(cycle < 3 || (cycle >= CYCLES / 2 && cycle < CYCLES / 2 + 2));
-      adv = ($urandom_range(9) < 7);
-      for (int i = 0; i < N; i++) begin
-        acc[i] = 24'($urandom());
-        if ($urandom_range(15) == 0) acc[i] = {12'h800, 12'h800};
+    str_centroid #(.EQ_TAPS(n)) u_dut (
+      .clk      (clk),
+      .rst_n    (rst_n),
+      .adv      (adv),
+      .scan_en  (scan_en),
+      .acc      (acc),
+      .centroid (centroid)
+    );
+
+    // REFERENCE
+    int          tap;
+    int          power_tap;
+    longint      power;
+    bit          power_unity;
+    longint      sum;
+    int          unity_terms;
+    int          unity_renewals = 0;
+    longint      lowest;
+    longint      highest;
+    logic [31:0] expected;
+    int          errors = 0;
+    int          renewals = 0;
+
+    // The extremes of C, with every tap on one side of the centre tap at full scale
+    function automatic longint extreme(input bit late);
+      longint total = 0;
+      for (int q = 0; q < n; q++) begin
+        if ((q >= CENTRE) == late) total += 2 * (longint'(q) - longint'(CENTRE)) * FULL_POWER;
       end
+      return total;
+    endfunction
+
+    initial forever begin
+      @(posedge clk);
       if (!rst_n) begin
         tap = 0;
         power_tap = 0;
         power = 0;
+        power_unity = 1'b0;
         sum = 0;
-        ref_centroid = '0;
+        unity_terms = 0;
+        expected = '0;
       end else if (adv) begin
-        reference_step();
+        longint term;
+        longint tap_re;
+        longint tap_im;
+        term = 2 * (longint'(power_tap) - longint'(CENTRE)) * power;
+        unity_terms = (power_tap == 0) ? int'(power_unity) : unity_terms + int'(power_unity);
+        if (power_tap == n - 1) begin
+          if (sum + term != longint'($signed(32'(sum + term)))) begin
+            errors++;
+            $display("%0d taps: C %0d does not fit 32 bits", n, sum + term);
+          end
+          expected = 32'(sum + term);
+
+          // A renewal over the taps that TAP_INIT loads must measure no offset
+          if (unity_terms == n) begin
+            unity_renewals++;
+            if (sum + term != 0) begin
+              errors++;
+              $display("%0d taps: C %0d with 1.0 on the centre tap", n, sum + term);
+            end
+          end
+
+          lowest = (renewals == 0 || sum + term < lowest) ? sum + term : lowest;
+          highest = (renewals == 0 || sum + term > highest) ? sum + term : highest;
+          renewals++;
+        end
+        sum = (power_tap == 0) ? term : sum + term;
+        tap_re = longint'($signed(acc[tap][11:0]));
+        tap_im = longint'($signed(acc[tap][23:12]));
+        power_tap = tap;
+        power = tap_re * tap_re + tap_im * tap_im;
+        power_unity = (pattern == CENTRE_UNITY);
+        tap = (tap + 1) % n;
       end
-      @(posedge clk);
-      #1;
-      if (rst_n && centroid !== ref_centroid) begin
+    end
+
+    initial forever begin
+      @(negedge clk);
+      if (checking && centroid !== expected) begin
         errors++;
-        if (errors < 10) $error("centroid %h, expected %h", centroid, ref_centroid);
+        if (errors < 4) $display("%0d taps: centroid %h at %0t, expected %h", n, centroid, $time, expected);
+      end
+    end
+
+    initial begin
+      @(posedge done);
+      if (errors == 0 && renewals > CYCLES / (2 * n) && unity_renewals > 0 && lowest == extreme(1'b0) &&
+          highest == extreme(1'b1)) begin
+        $display("%0d taps: %0d renewals, %0d on the TAP_INIT taps, C from %0d to %0d", n, renewals,
+                 unity_renewals, lowest, highest);
+      end else begin
+        failures++;
+        $display("%0d taps: FAIL, %0d errors, %0d renewals, %0d on the TAP_INIT taps, C from %0d to %0d, extremes %0d and %0d",
+                 n, errors, renewals, unity_renewals, lowest, highest, extreme(1'b0), extreme(1'b1));
+      end
+    end
+  end
+
+  // SHARED INPUTS
+  // Every tap count sees the same cycles, steps and resets, the second one in mid-sum.
+  initial begin
+    scan_en = 1'b0;
+    adv = 1'b0;
+    rst_n = 1'b0;
+    checking = 1'b0;
+    done = 1'b0;
+    failures = 0;
+    words = '0;
+    pattern = RANDOM;
+    full_tap = 0;
+
+    for (int cycle = 0; cycle < CYCLES; cycle++) begin
+      @(negedge clk);
+      rst_n = !(cycle < 3 || (cycle >= CYCLES / 2 && cycle < CYCLES / 2 + 2));
+      checking = (cycle >= 2);
+      adv = ($urandom_range(9) < 7);
+      pattern = pattern_t'((cycle / SPAN) % PATTERNS);
+      full_tap = (cycle / (SPAN * PATTERNS)) % LAST;
+      for (int i = 0; i < LAST; i++) begin
+        words[i] = 24'($urandom());
+        if ($urandom_range(15) == 0) words[i] = FULL;
       end
     end
 
-    if (errors == 0 && renewals > CYCLES / (2 * N)) $display("PASS str_centroid_tb: %0d renewals", renewals);
-    else $fatal(1, "FAIL str_centroid_tb: %0d errors, %0d renewals", errors, renewals);
+    done = 1'b1;
+    #1;
+    if (failures == 0) $display("PASS str_centroid_tb: %0d to %0d taps", FIRST, LAST);
+    else $fatal(1, "FAIL str_centroid_tb: %0d of %0d tap counts", failures, LAST - FIRST + 1);
     $finish;
   end
 
--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -27,8 +27,10 @@
                      rings, with random radii and thresholds at each datapath reset and random stalls.
 ``str_ted``          Gardner error of every symbol two steps later, with full-scale outputs, stalls and a
                      datapath reset that clears the previous on-time output.
-``str_centroid``     The centroid after every step, with accumulators that change at any cycle, full-scale
-                     taps, stalls and a datapath reset in mid-sum.
+``str_centroid``     The centroid after every step at each tap count from 4 to 8, with accumulators that
+                     change at any cycle, stalls and a datapath reset in mid-sum. Full-scale taps on either
+                     side of the centre tap drive ``C`` to both of its extremes, and 1.0 on the centre tap
+                     must give 0.
 ``str_loop_filter``  Integrator and output after every step, with random errors and centroids, the centroid
                      taken as it stood one step earlier, all shifts, loop and centroid terms on and off at
                      each datapath reset, and both saturations.
