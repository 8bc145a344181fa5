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
