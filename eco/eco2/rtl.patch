diff -ruN -x __pycache__ -x '*.pyc' a/rtl/tcc_cleaner.sv b/rtl/tcc_cleaner.sv
--- a/rtl/tcc_cleaner.sv	2026-12-23 23:36:03.065868573 +0000
+++ b/rtl/tcc_cleaner.sv	2026-12-23 23:36:03.070517785 +0000
@@ -69,7 +69,10 @@
   logic [3:0]        hit_count;
   logic              read_issue;
   logic              slot_last;
-  logic              claimed;
+  logic              claimed_outer;
+  logic              claimed_inner;
+  logic              reject;
+  logic              shorten;
   logic [63:0]       record_low;
   logic [63:0]       record_high;
   logic [1:0][63:0]  cand_rdata;
@@ -93,7 +96,7 @@
   // A window starts only when the clear of its claimed-hit SRAM is complete
   logic decided;
 
-  assign decided   = (state == DECIDE) & (claimed | out_ready);
+  assign decided   = (state == DECIDE) & (reject | out_ready);
   assign pop_ready = ((state == IDLE) | decided) & ~clear_busy[pop_parity];
 
   assign pop_take    = pop_valid & pop_ready;
@@ -217,28 +220,55 @@
   // Claimed-flag check
   // ------------------------------------------------------------------------
 
+  // Every flag is read before the chain claims anything, so a hit that the
+  // chain repeats is claimed at all of its positions or at none
   logic [2:0]       check_valid;
   logic [2:0][3:0]  check_bit;
+  logic [2:0]       check_inner;
+  logic [3:0]       inner_slot;
+  logic [3:0]       short_count;
   logic [15:0]      flags;
 
   assign flags = window_parity ? claim_rdata[1] : claim_rdata[0];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      check_valid <= '0;
-      check_bit   <= '0;
-      claimed     <= 1'b0;
+      check_valid   <= '0;
+      check_bit     <= '0;
+      check_inner   <= '0;
+      inner_slot    <= '0;
+      short_count   <= '0;
+      claimed_outer <= 1'b0;
+      claimed_inner <= 1'b0;
     end else begin
       check_valid <= {check_valid[1:0], read_issue};
       check_bit   <= {check_bit[1:0], hit[3:0]};
-      if (fetch_start) begin
-        claimed <= 1'b0;
+      check_inner <= {check_inner[1:0], slot_last & (hit_count > 4'd4)};
+      if (read_issue & slot_last) begin
+        inner_slot  <= hit_slot;
+        short_count <= hit_count - 4'd1;
+      end
+      if (pop_take) begin
+        claimed_outer <= 1'b0;
+        claimed_inner <= 1'b0;
       end else if (check_valid[2] & flags[check_bit[2]]) begin
-        claimed <= 1'b1;
+        if (check_inner[2]) begin
+          claimed_inner <= 1'b1;
+        end else begin
+          claimed_outer <= 1'b1;
+        end
       end
     end
   end
 
+  // A chain whose only claimed hit is its innermost leaves without it when
+  // four hits remain. The hit count is converted from the fetched record, so
+  // the innermost of a shorter chain is flagged as an outer hit at the read
+  // and the shortened count and slot are registered there, which keeps the
+  // count compare out of the decision cycle.
+  assign reject  = claimed_outer;
+  assign shorten = claimed_inner & ~claimed_outer;
+
   // ------------------------------------------------------------------------
   // Chain sequence
   // ------------------------------------------------------------------------
@@ -282,11 +312,26 @@
     end
   end
 
-  assign inc_rejected   = (state == DECIDE) & claimed;
-  assign inc_candidates = (state == DECIDE) & ~claimed & out_ready;
-  assign out_valid      = ((state == DECIDE) & ~claimed) | (marking & ~write_busy);
+  assign inc_rejected   = (state == DECIDE) & reject;
+  assign inc_candidates = (state == DECIDE) & ~reject & out_ready;
+  assign out_valid      = ((state == DECIDE) & ~reject) | (marking & ~write_busy);
   assign out_last       = marking;
-  assign out_data       = candidate;
+
+  // Shortened word: innermost slot cleared, count one lower, bit 127 set.
+  // The innermost of a shortened chain lies in slot 4 to 8 of the candidate
+  // word.
+  logic [107:0] out_hits;
+
+  always_comb begin
+    out_hits = candidate[107:0];
+    for (int slot = 4; slot < 9; slot++) begin
+      if (shorten && inner_slot == 4'(slot)) begin
+        out_hits[12 * slot +: 12] = '0;
+      end
+    end
+  end
+
+  assign out_data = {shorten, candidate[126:112], shorten ? short_count : candidate[111:108], out_hits};
 
   // ------------------------------------------------------------------------
   // Claimed-hit clears
