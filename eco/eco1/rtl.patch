--- a/rtl/tcc_bank_arbiter.sv
+++ b/rtl/tcc_bank_arbiter.sv
@@ -10,7 +10,29 @@
   output logic [LANES-1:0] grant
 );
 
-  // Lowest requesting lane wins. Clock and reset are unused in revision A.
-  assign grant = request & (~request + 1'b1);
+  logic [LANES-1:0] lost;
+  logic [LANES-1:0] lost_last;
+  logic [LANES-1:0] favoured;
+  logic [LANES-1:0] favoured_request;
+
+  // Loss streak
+  assign lost = request & ~grant;
+
+  // A lane that lost in this cycle and the one before is favoured in the
+  // next. The qualification is registered, so the grant gains one mux level.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_last <= '0;
+      favoured  <= '0;
+    end else begin
+      lost_last <= lost;
+      favoured  <= lost & lost_last;
+    end
+  end
+
+  // Lowest favoured lane first, else lowest requesting lane
+  assign favoured_request = favoured & request;
+  assign grant = (favoured_request != '0) ? favoured_request & (~favoured_request + 1'b1)
+                                          : request & (~request + 1'b1);
 
 endmodule
