diff -ruN -x __pycache__ -x '*.pyc' a/rtl/tcc_bank_arbiter.sv b/rtl/tcc_bank_arbiter.sv
--- a/rtl/tcc_bank_arbiter.sv	2026-12-23 23:36:02.978051108 +0000
+++ b/rtl/tcc_bank_arbiter.sv	2026-12-23 23:36:02.982141163 +0000
@@ -10,7 +10,36 @@
   output logic [LANES-1:0] grant
 );
 
-  // Lowest requesting lane wins. Clock and reset are unused in revision A.
-  assign grant = request & (~request + 1'b1);
+  // The grant rule bounds every wait only at three lanes, so any other lane
+  // count stops elaboration on a negative replication
+  localparam int SELECT_WIDTH = (LANES == 3) ? 1 : -1;
+
+  logic [LANES-1:0] lost;
+  logic [LANES-1:0] lost_before;
+  logic [LANES-1:0] qualified;
+  logic [LANES-1:0] qualified_request;
+  logic             favour;
+
+  // Losses at this bank
+  assign lost = request & ~grant;
+
+  // A lane qualifies after losing in this cycle and the one before, and
+  // stays qualified while it keeps losing
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_before <= '0;
+      qualified   <= '0;
+    end else begin
+      lost_before <= lost;
+      qualified   <= lost & lost_before;
+    end
+  end
+
+  // Lowest qualified requesting lane, else lowest requesting lane
+  assign qualified_request = qualified & request;
+  assign favour            = {SELECT_WIDTH{qualified_request != '0}};
+
+  assign grant = favour ? qualified_request & (~qualified_request + 1'b1)
+                        : request & (~request + 1'b1);
 
 endmodule
