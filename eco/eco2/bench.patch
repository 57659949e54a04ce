diff -ruN -x __pycache__ -x '*.pyc' a/tb/tcc_tb.sv b/tb/tcc_tb.sv
--- a/tb/tcc_tb.sv	2026-12-23 23:36:02.996882005 +0000
+++ b/tb/tcc_tb.sv	2026-12-23 23:36:03.001061438 +0000
@@ -446,6 +446,7 @@
   int          cand_windows = 0;
   int          cand_window_beats = 0;
   int          cand_first_cycle [TIMING_DEPTH];
+  int          shortened_beats = 0;
   int          marker_cycle [TIMING_DEPTH];
   bit          check_stability = 1'b1;
   bit          judge_cands = 1'b1;
@@ -555,6 +556,8 @@
       end
       if (cand_window_beats == 0 && cand_windows < TIMING_DEPTH)
         cand_first_cycle[cand_windows] <= cycle;
+      if (cand_data[127])
+        shortened_beats <= shortened_beats + 1;
       if (cand_last) begin
         if (cand_windows < TIMING_DEPTH)
           marker_cycle[cand_windows] <= cycle;
@@ -617,6 +620,7 @@
     cand_index = 0;
     cand_windows = 0;
     cand_window_beats = 0;
+    shortened_beats = 0;
     cells_accepted = 0;
     cell_windows = 0;
   endtask
@@ -1172,6 +1176,7 @@
     play_case(name, 1, conflicts);
     latency = largest_latency();
     $display("%s first_candidate_cycles %0d", label, latency);
+    $display("%s shortened candidates %0d", label, shortened_beats);
     if (judge_latency && latency > LATENCY_LIMIT)
       fail($sformatf("%s first_candidate_cycles %0d exceeds %0d", name, latency, LATENCY_LIMIT));
   endtask
