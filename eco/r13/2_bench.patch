diff --git a/tb/atu_port_tb.sv b/tb/atu_port_tb.sv
index cd425e3..8de9caa 100644
--- a/tb/atu_port_tb.sv
+++ b/tb/atu_port_tb.sv
@@ -25,8 +25,8 @@ module atu_port_tb;
   int     since_release;
 
   // Both resets start high and fall 100 ps later, before the first clock
-  // edge: the reset synchronizers clear on that falling edge, whatever state
-  // their registers start in, as the level-sensitive clear does in silicon.
+  // edge, and the reset synchronizers take them at the next clock edges,
+  // whatever state their flops start in.
   initial begin
     rst_n      = 1'b1;
     ring_rst_n = 1'b1;
@@ -1807,7 +1807,7 @@ module atu_port_tb;
     int completed;
 
     // The model's sequences, each block after a core reset of its own
-    run_vectors("build/eco1/src/tests/cases/lock.hex");
+    run_vectors("build/r13/tests/cases/lock.hex");
 
     // The last block leaves decoders 0, 1 and 4 locked, so configure_base
     // fails unless the core reset clears them.
@@ -1895,6 +1895,106 @@ module atu_port_tb;
     wait_quiet(5000, "lock");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Run: parked_writeback
+  // ---------------------------------------------------------------------------
+
+  // READ_LIMIT reads and two writebacks fill the buffer with no answers, and
+  // a third writeback waits at stage 8 with private headers behind it. One
+  // read is granted, which frees the entry that parks the writeback. The
+  // other answers stay held while private headers flow at full rate, so
+  // those accepted after the parking meet no contention and must leave
+  // within the latency limit.
+  localparam int PARKED_STRETCH = 60;
+  localparam int PARKED_CHECKED = 30;
+
+  task automatic run_parked_writeback();
+    logic [51:0]  hpa;
+    logic [127:0] released;
+    int           sent;
+    int           grants;
+    int           checked;
+    int           waited;
+
+    configure_base();
+    wait_quiet(1000, "parked writeback set-up");
+    retry_percent           = 0;
+    writeback_retry_percent = 0;
+
+    // Buffer full, no answers
+    answers_held = 1;
+    for (int k = 0; k < READ_LIMIT + 2; k++) begin
+      hpa = {SHARED_BASE, 28'h0} + 52'(k) * 52'h240 + 52'h1A0000;
+      directed.push_back(make_request(random_header(hpa, k < READ_LIMIT ? OP_RD_SHARED : OP_WRITEBACK)));
+    end
+    wait_cycles(80);
+    if (buffer_count() != BUFFER_SIZE || answers.size() != BUFFER_SIZE) begin
+      fail($sformatf("parked writeback: %0d entries used and %0d answers due, expected %0d", buffer_count(),
+                     answers.size(), BUFFER_SIZE));
+    end
+
+    // Writeback waiting for an entry, private headers behind it
+    sent = requests_seen;
+    directed.push_back(make_request(random_header({SHARED_BASE, 28'h0} + 52'h1F0000, OP_WRITEBACK)));
+    for (int k = 0; k < 4; k++) begin
+      directed.push_back(make_request(random_header({PRIVATE_BASE, 28'h0} + 52'(k) * 52'h1000, OP_RD_SHARED)));
+    end
+    wait_cycles(40);
+    if (requests_seen != sent || directed.size() != 0) begin
+      fail("parked writeback: writeback sent to the filter with no free buffer entry");
+    end
+
+    // One grant parks the writeback
+    released = oldest_shared(0);
+    foreach (answers[a]) begin
+      answers[a].held  = buffer_owner[answers[a].tag] != released[71:56];
+      answers[a].retry = 0;
+    end
+    grants       = grants_sent;
+    answers_held = 0;
+    waited       = 0;
+    while (grants_sent == grants && waited < 40) begin
+      @(posedge clk);
+      waited++;
+    end
+    answers_held = 1;
+    waited       = 0;
+    while (requests_seen == sent && waited < 40) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (grants_sent != grants + 1 || requests_seen != sent + 1) begin
+      fail($sformatf("parked writeback: %0d grants and %0d requests after the release, expected 1 and 1",
+                     grants_sent - grants, requests_seen - sent));
+    end
+
+    // Private headers at full rate, no shared departure
+    mode           = MODE_MIXED;
+    shared_percent = 0;
+    checked        = u_check.latency_checked;
+    wait_cycles(PARKED_STRETCH);
+    mode    = MODE_OFF;
+    wait_cycles(20);
+    checked = u_check.latency_checked - checked;
+    note($sformatf("parked writeback: %0d private headers checked behind the parked writeback", checked));
+    if (checked < PARKED_CHECKED) begin
+      fail($sformatf("parked writeback: only %0d private headers checked, expected %0d or more", checked,
+                     PARKED_CHECKED));
+    end
+    if (grants_sent != grants + 1) begin
+      fail("parked writeback: a held answer was granted during the private headers");
+    end
+
+    // Drain
+    foreach (answers[a]) begin
+      answers[a].held = 0;
+    end
+    answers_held   = 0;
+    shared_percent = 50;
+    retry_percent  = 15;
+    wait_quiet(4000, "parked writeback");
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run: workload
   // ---------------------------------------------------------------------------
@@ -1946,16 +2046,17 @@ module atu_port_tb;
     join_none
     power_on();
     case (test)
-      "interleave":   run_interleave();
-      "errors":       run_errors();
-      "ring":         run_ring();
-      "shared":       run_shared();
-      "backpressure": run_backpressure();
-      "reset":        run_reset();
-      "workload":     run_workload();
-      "slow_core":    run_slow_core();
-      "lock":         run_lock();
-      default:        fail($sformatf("unknown test %s", test));
+      "interleave":       run_interleave();
+      "errors":           run_errors();
+      "ring":             run_ring();
+      "shared":           run_shared();
+      "backpressure":     run_backpressure();
+      "reset":            run_reset();
+      "workload":         run_workload();
+      "slow_core":        run_slow_core();
+      "lock":             run_lock();
+      "parked_writeback": run_parked_writeback();
+      default:            fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
   end
diff --git a/tb/atu_slice_tb.sv b/tb/atu_slice_tb.sv
index 4ae1fc3..2aea661 100644
--- a/tb/atu_slice_tb.sv
+++ b/tb/atu_slice_tb.sv
@@ -27,9 +27,12 @@ module atu_slice_tb;
   int     since_release;
 
   // Both resets start high and fall 100 ps later, before the first clock
-  // edge: the reset synchronizers clear on that falling edge, whatever state
-  // their registers start in, as the level-sensitive clear does in silicon.
+  // edge, and the reset synchronizers take them at the next clock edges,
+  // whatever state their flops start in. Until then the registers behind
+  // them hold their power-up values, so the design's assertions stay off
+  // until the power-up reset has acted.
   initial begin
+    $assertoff(0, dut);
     rst_n      = 1'b1;
     ring_rst_n = 1'b1;
     #0.1;
@@ -1137,6 +1140,7 @@ module atu_slice_tb;
 
   task automatic power_on();
     repeat (6) @(posedge ring_clk);
+    $asserton(0, dut);
     #(1.3);
     ring_rst_n = 1'b1;
     rst_n      = 1'b1;
@@ -1614,7 +1618,7 @@ module atu_slice_tb;
 
     // Decoder lock on port 1 from the model's vectors. Decoders 8 to 13 stay
     // committed, three of them locked, in ranges that no later header reaches.
-    run_vectors("build/eco1/src/tests/cases/lock.hex", 4'b0010);
+    run_vectors("build/r13/tests/cases/lock.hex", 4'b0010);
 
     configure_base();
     ring_fast();
diff --git a/tb/atu_tb_port_check.sv b/tb/atu_tb_port_check.sv
index 503af2a..6ba75e2 100644
--- a/tb/atu_tb_port_check.sv
+++ b/tb/atu_tb_port_check.sv
@@ -36,6 +36,12 @@ module atu_tb_port_check
     result_t      expected;
   } entry_t;
 
+  typedef struct {
+    int          seq;
+    logic [15:0] tag;
+    longint      parked;
+  } writeback_t;
+
   typedef struct {
     int seq;
     int decoder_low;
@@ -59,16 +65,14 @@ module atu_tb_port_check
     logic         in_bisnp_valid;
     logic         in_birsp_ready;
 
-    entry_t  pending [logic [15:0]];
-    int      order_tag [$];
-    int      order_seq [$];
-    record_t records [$];
+    entry_t     pending [logic [15:0]];
+    int         order_tag [$];
+    int         order_seq [$];
+    record_t    records [$];
+    writeback_t writebacks [$];
 
     longint cycle;
     longint last_block;
-    longint writeback_hold;
-    bit     writeback_waiting;
-    logic [15:0] writeback_tag;
     int     next_seq;
     int     last_private_seq;
     int     last_cpl_seq;
@@ -90,9 +94,6 @@ module atu_tb_port_check
     function new();
       cycle            = 0;
       last_block       = 0;
-      writeback_hold   = 0;
-      writeback_waiting = 0;
-      writeback_tag    = '0;
       next_seq         = 0;
       last_private_seq = -1;
       last_cpl_seq     = -1;
@@ -123,14 +124,12 @@ module atu_tb_port_check
       order_tag.delete();
       order_seq.delete();
       records.delete();
+      writebacks.delete();
       last_private_seq = next_seq - 1;
       last_cpl_seq     = next_seq - 1;
       shared_pending   = 0;
-      writeback_waiting = 0;
     endfunction
 
-    // The first edge after the reset pin falls is allowed, because the
-    // synchronizer output only reaches the registers through that edge.
     function void check_quiet(input string when);
       if (in_req_ready !== 1'b0 || in_birsp_ready !== 1'b0) begin
         fail($sformatf("%s: ready high %s (req %b birsp %b)", name(), when, in_req_ready, in_birsp_ready));
@@ -160,6 +159,7 @@ module atu_tb_port_check
 
     function void accept();
       entry_t      entry;
+      writeback_t  writeback;
       result_t     now;
       result_t     next;
       logic [15:0] tag;
@@ -191,10 +191,12 @@ module atu_tb_port_check
 
       // A writeback with every buffer entry taken by older shared headers may
       // wait at stage 8 and hold the headers behind it (contention) until it
-      // is parked, so the exemption lasts until it leaves.
+      // is parked.
       if (entry.shared && in_req_hdr[55:52] == 4'(OP_WRITEBACK) && entry.occupancy >= BUFFER_SIZE) begin
-        writeback_waiting = 1;
-        writeback_tag     = tag;
+        writeback.seq    = entry.seq;
+        writeback.tag    = tag;
+        writeback.parked = -1;
+        writebacks.push_back(writeback);
       end
       pending[tag] = entry;
       if (now.kind == RESULT_XBAR && next.kind == RESULT_XBAR) begin
@@ -300,10 +302,6 @@ module atu_tb_port_check
       end
       entry = pending[tag];
       xbar_count++;
-      if (writeback_waiting && tag == writeback_tag) begin
-        writeback_waiting = 0;
-        writeback_hold    = cycle;
-      end
       if (!match(entry, RESULT_XBAR, in_xbar_hdr, private, expected)) begin
         fail($sformatf("%s: request %h gave crossbar header %h, expected %s %h", name(), entry.header, in_xbar_hdr,
                        expected.kind == RESULT_CPL ? "completion" : "header", expected.word));
@@ -359,13 +357,67 @@ module atu_tb_port_check
       remove(tag);
     endfunction
 
+    // -------------------------------------------------------------------------
+    // Writebacks waiting for a buffer entry
+    // -------------------------------------------------------------------------
+
+    // Only older shared headers can hold buffer entries while a writeback
+    // waits, so it can be parked once fewer than BUFFER_SIZE of them are
+    // outstanding. The header that frees its entry leaves the buffer at least
+    // one cycle before it leaves on xbar, and the writeback is parked two
+    // cycles after the entry frees: by the next cycle at the latest. This is
+    // exact when the output queue is empty as the entry frees, otherwise up to
+    // two cycles late.
+    function void update_writebacks();
+      int  older;
+      bit  behind;
+      foreach (writebacks[w]) begin
+        if (writebacks[w].parked < 0) begin
+          older = 0;
+          foreach (pending[tag]) begin
+            if (pending[tag].shared && pending[tag].seq < writebacks[w].seq) begin
+              older++;
+            end
+          end
+          if (older < BUFFER_SIZE || !pending.exists(writebacks[w].tag)) begin
+            writebacks[w].parked = cycle + 1;
+          end
+        end
+      end
+
+      // Drop parked writebacks once no header that they held is outstanding
+      while (writebacks.size() > 0 && writebacks[0].parked >= 0) begin
+        behind = 0;
+        foreach (pending[tag]) begin
+          if (pending[tag].seq > writebacks[0].seq && pending[tag].accepted < writebacks[0].parked) begin
+            behind = 1;
+          end
+        end
+        if (behind) begin
+          break;
+        end
+        void'(writebacks.pop_front());
+      end
+    endfunction
+
+    // Headers accepted behind a writeback before it was parked
+    function bit held_by_writeback(input entry_t entry);
+      foreach (writebacks[w]) begin
+        if (writebacks[w].seq < entry.seq && (writebacks[w].parked < 0 || entry.accepted < writebacks[w].parked)) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
     // -------------------------------------------------------------------------
     // Private latency
     // -------------------------------------------------------------------------
 
     // A private header is checked when neither output backpressure, a
     // granted shared header nor a ring table access held the port from
-    // shortly before its acceptance until it left.
+    // shortly before its acceptance until it left, and no writeback ahead of
+    // it waited for a buffer entry while it was outstanding.
     function void check_latency();
       logic [15:0] tag;
       longint      waited;
@@ -382,7 +434,7 @@ module atu_tb_port_check
       end
       tag    = 16'(order_tag[0]);
       waited = cycle - pending[tag].accepted;
-      if (last_block < pending[tag].accepted - LOOK_BACK && writeback_hold < pending[tag].accepted - LOOK_BACK && !writeback_waiting) begin
+      if (last_block < pending[tag].accepted - LOOK_BACK && !held_by_writeback(pending[tag])) begin
         if (pending[tag].seq != last_checked) begin
           last_checked = pending[tag].seq;
           latency_checked++;
@@ -408,9 +460,7 @@ module atu_tb_port_check
         since_reset = 0;
         flush();
         last_block = cycle;
-        if (reset_edges >= 2 && (powered || reset_edges >= 4)) begin
-          check_quiet("in reset");
-        end
+        check_quiet("in reset");
       end else begin
         powered     = 1;
         reset_edges = 0;
@@ -432,6 +482,7 @@ module atu_tb_port_check
           if (in_cpl_valid === 1'b1 && in_cpl_ready === 1'b1) begin
             leave_cpl();
           end
+          update_writebacks();
           check_latency();
         end
       end
diff --git a/tb/atu_tb_ring.sv b/tb/atu_tb_ring.sv
index cee0fce..39b5a19 100644
--- a/tb/atu_tb_ring.sv
+++ b/tb/atu_tb_ring.sv
@@ -90,7 +90,9 @@ module atu_tb_ring
     if (ring_rst_n !== 1'b1) begin
       reset_edges++;
       flits = 0;
-      if (reset_edges >= 2 && (powered || reset_edges >= 4) && out_valid !== 1'b0) begin
+      // The synchronizer's two flops and the register take three edges, so
+      // ring_out_valid is low from the fourth edge that sees the pin low.
+      if (reset_edges >= 4 && out_valid !== 1'b0) begin
         fail("ring_out_valid high while the ring domain is in reset");
       end
     end else begin
