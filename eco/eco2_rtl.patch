--- a/rtl/txc_reset.sv
+++ b/rtl/txc_reset.sv
@@ -18,11 +18,13 @@
 
   // core reset stages
   // The port enable joins the second stage, so that a port starts and stops
-  // two clk edges after its enable changes, as it does after rst_n.
+  // two clk edges after its enable changes, as it does after rst_n. Both
+  // register-side stages join it too, so that a port never runs on an enable
+  // or settings that the register reset is about to clear.
   always_ff @(posedge clk) begin
     core_stage_q <= rst_n;
     core_run_q <= core_stage_q;
-    port_run_q <= {2{core_stage_q}} & port_enable;
+    port_run_q <= {2{core_stage_q & axi_stage_q & axi_run_q}} & port_enable;
   end
 
   // register interface reset stages
