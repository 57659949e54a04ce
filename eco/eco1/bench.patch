diff -ruN -x __pycache__ -x '*.pyc' a/tb/tcc_probe_tb.sv b/tb/tcc_probe_tb.sv
--- a/tb/tcc_probe_tb.sv	2026-12-25 02:38:38.905657717 +0000
+++ b/tb/tcc_probe_tb.sv	2026-12-25 02:38:38.916377842 +0000
@@ -1,10 +1,12 @@
 // ==========================================================================
-// tcc_probe_tb.sv: SRAM accesses and walker clock gates
+// tcc_probe_tb.sv: SRAM accesses, walker clock gates and bank grants
 // ==========================================================================
 
 // The probes are bound into the SRAM macros and the clock gate cells, which
 // keep their instance names in the RTL and in a flattened netlist alike, and
-// meet the bench through this package.
+// meet the bench through this package. The bank arbiter and counter core
+// probes need the RTL hierarchy and find nothing to bind to in a flattened
+// design, where grants are not judged.
 package tcc_probe_pkg;
 
   localparam int LANES  = 3;
@@ -31,6 +33,15 @@
   string       macro_name    [MACROS];
   logic [6:0]  macro_enables [MACROS];
 
+  // Bank grants, written by tcc_arbiter_probe
+  int          arbiter_count = 0;
+  bit          core_started = 1'b0;
+  int unsigned bench_cycle = 0;
+  int unsigned bank_cycles    [LANES];
+  int unsigned bank_overtakes [LANES];
+  int unsigned bank_pairs     [LANES];
+  int          bank_longest   [LANES][LANES];
+
   // Extractor monitor, present only where the RTL keeps tcc_extractor
   bit          summary_bound = 1'b0;
   bit          summary_armed = 1'b0;
@@ -124,6 +135,109 @@
 endmodule
 
 // ==========================================================================
+// Probe of one bank arbiter
+// ==========================================================================
+// Grants are checked against the revision B rule in every cycle, with each
+// lane's streak of losses at the bank taken from the grants the arbiter made.
+module tcc_arbiter_probe (
+  input logic             clk,
+  input logic             rst_n,
+  input logic [LANES-1:0] request,
+  input logic [LANES-1:0] grant
+);
+
+  import tcc_probe_pkg::*;
+
+  int bank;
+  int streak [LANES];
+
+  initial begin
+    bank = number_after($sformatf("%m"), "g_arbiter[");
+    arbiter_count++;
+    foreach (streak[lane])
+      streak[lane] = 0;
+  end
+
+  // Lanes 0 and 1 lose at most twice in a row, the last lane three times
+  function automatic int wait_bound(input int lane);
+    return lane == LANES - 1 ? 3 : 2;
+  endfunction
+
+  // Requests and grants settle after the rising edge
+  always @(negedge clk)
+    if (rst_n !== 1'b1 || !core_started || bank < 0 || bank >= LANES) begin
+      foreach (streak[lane])
+        streak[lane] = 0;
+    end else begin
+      logic [LANES-1:0] qualified;
+      logic [LANES-1:0] expected;
+      int               lowest;
+
+      qualified = '0;
+      foreach (streak[lane])
+        qualified[lane] = streak[lane] >= 2;
+      for (int lane = 0; lane < LANES; lane++)
+        if (streak[lane] > 0 && !request[lane])
+          failures.push_back($sformatf("bank %0d: lane %0d withdrew a request that lost in cycle %0d",
+                                       bank, lane, bench_cycle));
+
+      // Lowest qualified requesting lane, else lowest requesting lane
+      expected = '0;
+      lowest = -1;
+      for (int lane = LANES - 1; lane >= 0; lane--)
+        if (request[lane] && (qualified[lane] || (qualified & request) == '0))
+          lowest = lane;
+      if (lowest >= 0)
+        expected[lowest] = 1'b1;
+      if ((grant & ~request) != '0)
+        failures.push_back($sformatf("bank %0d: grant %b to a lane without a request (requests %b) in cycle %0d",
+                                     bank, grant, request, bench_cycle));
+      else if (grant !== expected)
+        failures.push_back($sformatf("bank %0d: grant %b for requests %b with losses %0d %0d %0d in cycle %0d, expected %b",
+                                     bank, grant, request, streak[0], streak[1], streak[2],
+                                     bench_cycle, expected));
+
+      if (request != '0)
+        bank_cycles[bank]++;
+      if ((grant & qualified) != '0 && (grant & request & (~request + 1'b1)) == '0)
+        bank_overtakes[bank]++;
+      if ($countones(qualified) > 1)
+        bank_pairs[bank]++;
+
+      for (int lane = 0; lane < LANES; lane++) begin
+        streak[lane] = (request[lane] && !grant[lane]) ? streak[lane] + 1 : 0;
+        if (streak[lane] > bank_longest[bank][lane])
+          bank_longest[bank][lane] = streak[lane];
+        if (streak[lane] > wait_bound(lane))
+          failures.push_back($sformatf("bank %0d: lane %0d lost %0d cycles in a row in cycle %0d, bound %0d",
+                                       bank, lane, streak[lane], bench_cycle, wait_bound(lane)));
+      end
+    end
+
+endmodule
+
+// ==========================================================================
+// Probe of the counter core at a window start
+// ==========================================================================
+// Streaks need no clear at a window start because no request is pending
+// there.
+module tcc_window_probe (
+  input logic             clk,
+  input logic             rst_n,
+  input logic             clear_all,
+  input logic [LANES-1:0] rq_valid
+);
+
+  import tcc_probe_pkg::*;
+
+  always @(negedge clk)
+    if (rst_n === 1'b1 && core_started && clear_all && rq_valid != '0)
+      failures.push_back($sformatf("lane requests %b pending at a window start in cycle %0d", rq_valid,
+                                   bench_cycle));
+
+endmodule
+
+// ==========================================================================
 // Enable probe of any SRAM macro
 // ==========================================================================
 module tcc_enable_probe (
@@ -208,6 +322,20 @@
   .gclk (GCLK)
 );
 
+bind tcc_bank_arbiter tcc_arbiter_probe arbiter_probe (
+  .clk     (clk),
+  .rst_n   (rst_n),
+  .request (request),
+  .grant   (grant)
+);
+
+bind tcc_counter_core tcc_window_probe window_probe (
+  .clk       (clk),
+  .rst_n     (rst_n),
+  .clear_all (clear_all),
+  .rq_valid  (rq_valid)
+);
+
 // ==========================================================================
 // Bench with probes
 // ==========================================================================
@@ -330,6 +458,8 @@
     clk_level = bench.clk;
     clk_period_ns = 2.0 * bench.clk_half_ns;
     judged = bench.core_reset_seen && !bench.test_mode && bench.rst_n;
+    core_started = bench.core_reset_seen;
+    bench_cycle = bench.cycle;
   end
 
   // ------------------------------------------------------------------------
@@ -348,7 +478,7 @@
   task automatic load_budgets(input string name);
     string path;
     int    entries;
-    path = {"tests/cases/", name, ".joins.hex"};
+    path = {bench.case_folder(), name, ".joins.hex"};
     if (!bench.file_exists(path))
       bench.abort($sformatf("case file %s is missing", path));
     foreach (budget_mem[i])
@@ -496,8 +626,54 @@
         bench.abort($sformatf("no probe on the lane %0d %s SRAM", lane, sram_name[sram]));
     if (macro_count != MACROS)
       bench.abort($sformatf("%0d SRAM macros carry an enable probe, expected %0d", macro_count, MACROS));
+    if (arbiter_count != 0 && arbiter_count != LANES)
+      bench.abort($sformatf("%0d bank arbiters carry a probe, expected %0d", arbiter_count, LANES));
   end
 
+  // ------------------------------------------------------------------------
+  // Bank grants
+  // ------------------------------------------------------------------------
+  // The conflict windows of case random must reach the wait bound of every
+  // lane, two qualified lanes at one bank and a qualified lane that takes
+  // the bank from a lower one.
+  task automatic report_grants();
+    string       test;
+    int unsigned cycles;
+    int unsigned overtakes;
+    int unsigned pairs;
+    int          longest [LANES];
+
+    if (arbiter_count == 0) begin
+      $display("ARBITER no bank arbiter in the hierarchy, grants not judged");
+      return;
+    end
+    cycles = 0;
+    overtakes = 0;
+    pairs = 0;
+    foreach (longest[lane])
+      longest[lane] = 0;
+    for (int bank = 0; bank < LANES; bank++) begin
+      $display("ARBITER bank %0d: %0d cycles with requests, %0d grants to a qualified lane over a lower one, %0d cycles with two qualified lanes, longest losses %0d %0d %0d",
+               bank, bank_cycles[bank], bank_overtakes[bank], bank_pairs[bank], bank_longest[bank][0],
+               bank_longest[bank][1], bank_longest[bank][2]);
+      cycles += bank_cycles[bank];
+      overtakes += bank_overtakes[bank];
+      pairs += bank_pairs[bank];
+      foreach (longest[lane])
+        if (bank_longest[bank][lane] > longest[lane])
+          longest[lane] = bank_longest[bank][lane];
+    end
+    if (cycles == 0)
+      bench.fail("the arbiter probes saw no request");
+    if ($value$plusargs("test=%s", test) && test == "random"
+        && (overtakes == 0 || pairs == 0 || longest[0] != 2 || longest[1] != 2 || longest[2] != 3))
+      bench.fail($sformatf("the conflict windows gave %0d grants over a lower lane, %0d cycles with two qualified lanes and longest losses %0d %0d %0d, expected some, some and 2 2 3",
+                           overtakes, pairs, longest[0], longest[1], longest[2]));
+  endtask
+
+  always @(bench.run_end)
+    report_grants();
+
   // Extractor monitor
   always @(posedge bench.clk)
     summary_armed = bench.core_reset_seen && !bench.test_mode && bench.rst_n;
diff -ruN -x __pycache__ -x '*.pyc' a/tb/tcc_tb.sv b/tb/tcc_tb.sv
--- a/tb/tcc_tb.sv	2026-12-25 02:38:38.905473712 +0000
+++ b/tb/tcc_tb.sv	2026-12-25 02:38:38.912526049 +0000
@@ -221,6 +221,22 @@
     return 1'b1;
   endfunction
 
+  // Cases lie in tests/cases beside the folder of this file, so that a
+  // patched copy of the bench reads the copy's own cases
+  function automatic string case_folder();
+    string path;
+    int    slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int at = path.len() - 1; at >= 0; at--)
+      if (path[at] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {path.substr(0, at), "tests/cases/"};
+      end
+    return "tests/cases/";
+  endfunction
+
   task automatic load_case(input string name);
     string prefix;
     string suffix [5] = '{".cells.hex", ".cands.hex", ".weights.hex", ".meta.hex", ".windows.hex"};
@@ -229,7 +245,7 @@
     int    cand_at;
 
     case_name = name;
-    prefix = {"tests/cases/", name};
+    prefix = {case_folder(), name};
     foreach (suffix[i])
       if (!file_exists({prefix, suffix[i]}))
         abort($sformatf("case file %s%s is missing", prefix, suffix[i]));
@@ -247,8 +263,8 @@
     $readmemh({prefix, ".windows.hex"}, window_mem);
 
     // Sizes
-    if (meta_mem[10] == '1 || meta_mem[11] != '1)
-      abort($sformatf("case %s: meta file does not hold 11 words", name));
+    if (meta_mem[11] == '1 || meta_mem[12] != '1)
+      abort($sformatf("case %s: meta file does not hold 12 words", name));
     cell_total = int'(meta_mem[0]);
     cand_total = int'(meta_mem[1]);
     window_total = int'(meta_mem[2]);
@@ -803,14 +819,16 @@
   function automatic logic [31:0] expected_status(input int index, input int repeats, input int dropped);
     logic [31:0] total;
     if (index == STATUS_COUNT - 1)
-      return {16'h0, meta_mem[10][15:0]};
+      return {16'h0, meta_mem[11][15:0]};
     total = meta_mem[3 + index] * repeats + status_base[index];
     if (index == 1)
       total += dropped;
     return {16'h0, total[15:0]};
   endfunction
 
-  // Reads every status register and returns the CONFLICTS of this case
+  // Reads every status register and returns the CONFLICTS of this case.
+  // Lanes start every iteration together, so the case predicts CONFLICTS as
+  // well.
   task automatic check_status(input int repeats, input int dropped, output logic [31:0] conflicts);
     logic [31:0] value;
 
@@ -822,9 +840,8 @@
       if (k == CONFLICTS_INDEX) begin
         conflicts_read = value;
         conflicts = {16'h0, 16'(value[15:0] - status_base[k][15:0])};
-        if (value[31:16] != 16'h0)
-          fail($sformatf("CONFLICTS reads %h, upper half not zero", value));
-      end else if (value != expected_status(k, repeats, dropped)) begin
+      end
+      if (value != expected_status(k, repeats, dropped)) begin
         fail($sformatf("%s reads %h after case %s, expected %h", status_name[k], value, case_name,
                        expected_status(k, repeats, dropped)));
       end
@@ -2009,6 +2026,8 @@
   // ------------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------------
+  event run_end;
+
   initial begin
     string test;
 
@@ -2040,6 +2059,10 @@
     endcase
     closing_resets();
 
+    // Monitors bound into the design report here, ahead of the verdict
+    -> run_end;
+    #(1.0);
+
     if (errors == 0)
       $display("BENCH PASS");
     else if (!stopping)
