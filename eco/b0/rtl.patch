--- a/rtl/slice/mte_slice_regs.sv
+++ b/rtl/slice/mte_slice_regs.sv
@@ -301,8 +301,17 @@
     end
   end
 
-  // Revision a0 has no spill-seen flag
-  assign sts_spill_seen = 1'b0;
+  // Spill seen since the last start
+  logic spill_seen_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      spill_seen_q <= 1'b0;
+    else
+      spill_seen_q <= !start && (spill_seen_q || sts_spilling);
+  end
+
+  assign sts_spill_seen = spill_seen_q;
 
   // ASSERTIONS
   configuration_word_mapped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
--- a/rtl/top/mte_arb_hook.sv
+++ b/rtl/top/mte_arb_hook.sv
@@ -34,7 +34,7 @@
     end
   end
 
-  assign read_request = read_request_q;
+  assign read_request = read_request_q & ~(hdr_request_q & {8{spill_any_q}});
   assign spill_any = spill_any_q;
 
 endmodule
