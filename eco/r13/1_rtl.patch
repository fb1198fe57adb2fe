diff --git a/rtl/atu_port.sv b/rtl/atu_port.sv
index 2b550ef..56b56fa 100644
--- a/rtl/atu_port.sv
+++ b/rtl/atu_port.sv
@@ -388,15 +388,20 @@ module atu_port #(
   // Handshakes during a core reset
   // ---------------------------------------------------------------------------
 
-  // The synchronized reset asserts at once, so while the core domain is in
-  // reset no ready or valid leaves high, even before the first clock edge.
-  assign req_ready    = req_ready_q & core_rst_n;
-  assign birsp_ready  = birsp_ready_q & core_rst_n;
-  assign sf_snp_ready = sf_snp_ready_q & core_rst_n;
-  assign cpl_valid    = cpl_valid_q & core_rst_n;
-  assign bisnp_valid  = bisnp_valid_q & core_rst_n;
-  assign xbar_valid   = xbar_valid_q & core_rst_n;
-  assign sf_req_valid = sf_req_valid_q & core_rst_n;
-  assign sf_rsp_valid = sf_rsp_valid_q & core_rst_n;
+  // The registers enter reset at the second clock edge after rst_n falls.
+  // The pin itself holds every ready and valid low from the moment it falls,
+  // and the synchronized reset holds them low until the registers have left
+  // reset.
+  logic core_hold_n;
+  assign core_hold_n = rst_n & core_rst_n;
+
+  assign req_ready    = req_ready_q & core_hold_n;
+  assign birsp_ready  = birsp_ready_q & core_hold_n;
+  assign sf_snp_ready = sf_snp_ready_q & core_hold_n;
+  assign cpl_valid    = cpl_valid_q & core_hold_n;
+  assign bisnp_valid  = bisnp_valid_q & core_hold_n;
+  assign xbar_valid   = xbar_valid_q & core_hold_n;
+  assign sf_req_valid = sf_req_valid_q & core_hold_n;
+  assign sf_rsp_valid = sf_rsp_valid_q & core_hold_n;
 
 endmodule
diff --git a/rtl/atu_reset_sync.sv b/rtl/atu_reset_sync.sv
index 447832d..5609eb1 100644
--- a/rtl/atu_reset_sync.sv
+++ b/rtl/atu_reset_sync.sv
@@ -2,6 +2,11 @@
 // atu_reset_sync.sv : reset synchronizer with scan bypass
 // ============================================================================
 
+// Two flops of the domain's clock sample the reset pin, so the reset that the
+// domain's registers take falls and rises only at a clock edge: every
+// register enters reset at the same edge and leaves it at the same edge. The
+// first flop may go metastable on either edge of the pin; the second gives it
+// a whole cycle to settle. In scan mode the pin passes straight through.
 module atu_reset_sync (
   input  logic clk,
   input  logic rst_n_in,
@@ -12,14 +17,9 @@ module atu_reset_sync (
   logic stage1;
   logic stage2;
 
-  always_ff @(posedge clk or negedge rst_n_in) begin
-    if (!rst_n_in) begin
-      stage1 <= 1'b0;
-      stage2 <= 1'b0;
-    end else begin
-      stage1 <= 1'b1;
-      stage2 <= stage1;
-    end
+  always_ff @(posedge clk) begin
+    stage1 <= rst_n_in;
+    stage2 <= stage1;
   end
 
   assign rst_n_out = scan_mode ? rst_n_in : stage2;
