diff --git a/rtl/atu_header_pipeline.sv b/rtl/atu_header_pipeline.sv
index f117246..74076e8 100644
--- a/rtl/atu_header_pipeline.sv
+++ b/rtl/atu_header_pipeline.sv
@@ -568,6 +568,6 @@ module atu_header_pipeline
   end
 
   // Checks
-  assert property (@(posedge clk) disable iff (!rst_n) !s5_valid || back_advance);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !s5_valid || back_advance);
 
 endmodule
diff --git a/rtl/atu_output_queue.sv b/rtl/atu_output_queue.sv
index 1ea77e9..ec87b97 100644
--- a/rtl/atu_output_queue.sv
+++ b/rtl/atu_output_queue.sv
@@ -79,6 +79,6 @@ module atu_output_queue #(
   end
 
   // Checks
-  assert property (@(posedge clk) disable iff (!rst_n) !push || count != 2'd3);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !push || count != 2'd3);
 
 endmodule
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
diff --git a/rtl/atu_sf_lane.sv b/rtl/atu_sf_lane.sv
index f0a232b..b0263a9 100644
--- a/rtl/atu_sf_lane.sv
+++ b/rtl/atu_sf_lane.sv
@@ -818,37 +818,37 @@ module atu_sf_lane
   // ---------------------------------------------------------------------------
 
   // One outcome per lookup, so at most one answer per cycle
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !f2_lookup || (2'(grant) + 2'(retry) + 2'(park)) == 2'd1);
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !ans_valid || (!tracker_park && !f2_correction));
 
   // One entry per line and one way per line
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !f2_lookup || (match_live & (match_live - 1'b1)) == '0);
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !(f1_valid && !stall_q && !stall) || (way_hit & (way_hit - 1'b1)) == '0);
 
   // Written entries are S or E, and an E line has one holder
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !(f2_lookup && write && write_keep)
                    || write_state == STATE_S || write_state == STATE_E);
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !(f2_lookup && write && write_keep && write_state == STATE_E)
                    || (write_presence & (write_presence - 1'b1)) == '0);
 
   // The hit way keeps its word where F2 does not write it
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !(f2_lookup && f2_hit && !(write && write_way == f2_hit_way))
                    || write_word == f2_words[f2_hit_way]);
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !(f2_lookup && fill) || (write && write_way == fill_way));
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !(f2_lookup && write && !(f2_hit && write_way == f2_hit_way))
                    || (fill && fill_way == write_way));
 
   // F1 keeps its lookup while the faulty way is written back
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !f2_correction || (f1_valid && stall_q));
 
 endmodule
diff --git a/rtl/atu_sf_tracker.sv b/rtl/atu_sf_tracker.sv
index ee80484..04f690a 100644
--- a/rtl/atu_sf_tracker.sv
+++ b/rtl/atu_sf_tracker.sv
@@ -444,31 +444,31 @@ module atu_sf_tracker
 
   // Written as plain conditions, which every tool here reads
   for (genvar h = 0; h < HOSTS; h++) begin : g_host_check
-    assert property (@(posedge clk) disable iff (!rst_n)
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                      !snp_accept[h] || offer_hosts_q[h]);
-    assert property (@(posedge clk) disable iff (!rst_n)
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                      !snp_accept[h] || !awaited_q[offer_entry_q][h]);
   end
 
   for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_check
-    assert property (@(posedge clk) disable iff (!rst_n)
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                      !live_q[e] || (pending_q[e] & awaited_q[e]) == '0);
     for (genvar f = e + 1; f < ENTRIES; f++) begin : g_pair
-      assert property (@(posedge clk) disable iff (!rst_n)
+      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                        !(live_q[e] && live_q[f])
                        || {entry_dla[e], entry_dev[e]} != {entry_dla[f], entry_dev[f]});
     end
   end
 
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !(park && live_q[park_entry]) || !parked_q[park_entry][park_host]);
-  assert property (@(posedge clk) disable iff (!rst_n) !alloc || free_valid);
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !alloc || free_valid);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !rearm || (live_q[rearm_entry] && complete[rearm_entry]));
   for (genvar e = 0; e < ENTRIES; e++) begin : g_leader_check
-    assert property (@(posedge clk) disable iff (!rst_n)
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                      !(live_q[e] && leader_q[e]) || parked_q[e][entry_allocator[e]]);
   end
-  assert property (@(posedge clk) disable iff (!rst_n) !replay_take || replay_valid_q);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !replay_take || replay_valid_q);
 
 endmodule
diff --git a/rtl/atu_shared_buffer.sv b/rtl/atu_shared_buffer.sv
index 70b2fdb..9e64666 100644
--- a/rtl/atu_shared_buffer.sv
+++ b/rtl/atu_shared_buffer.sv
@@ -305,7 +305,7 @@ module atu_shared_buffer
   assign granted_aged_next = |(aged & ~popped);
 
   // Checks
-  assert property (@(posedge clk) disable iff (!rst_n) !park_valid || free_count != 4'd0);
-  assert property (@(posedge clk) disable iff (!rst_n) !granted_pop || granted_valid);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !park_valid || free_count != 4'd0);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !granted_pop || granted_valid);
 
 endmodule
