diff --git a/rtl/atu_decoder_bank.sv b/rtl/atu_decoder_bank.sv
index 04f5655..b4313fe 100644
--- a/rtl/atu_decoder_bank.sv
+++ b/rtl/atu_decoder_bank.sv
@@ -16,12 +16,14 @@ module atu_decoder_bank #(
   input  logic [23:0] stage_data,
   input  logic        commit,
   input  logic        uncommit,
+  input  logic        lock,
   output logic [23:0] select_base,
   output logic [23:0] select_size,
   output logic [2:0]  select_gran,
   output logic [2:0]  select_ways,
   output logic [9:0]  select_table_base,
   output logic        select_committed,
+  output logic        select_locked,
 
   // Stage 2 range decode
   input  logic [23:0] decode_hpa,
@@ -57,6 +59,7 @@ module atu_decoder_bank #(
   logic [9:0]          active_table_base  [DECODERS];
   logic [1:0]          active_residue     [DECODERS];
   logic [DECODERS-1:0] committed;
+  logic [DECODERS-1:0] locked;
 
   logic [24:0] commit_limit;
   logic [1:0]  commit_residue;
@@ -142,6 +145,16 @@ module atu_decoder_bank #(
       end
     end
 
+    // A lock is set only with an accepted commit and cleared only by the
+    // core reset.
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        locked[n] <= 1'b0;
+      end else if (selected && lock) begin
+        locked[n] <= 1'b1;
+      end
+    end
+
     assign staged_base[n]       = base_q;
     assign staged_size[n]       = size_q;
     assign staged_format[n]     = format_q;
@@ -165,6 +178,7 @@ module atu_decoder_bank #(
     select_ways       = '0;
     select_table_base = '0;
     select_committed  = 1'b0;
+    select_locked     = 1'b0;
     for (int n = 0; n < DECODERS; n++) begin
       if (select == 4'(n)) begin
         select_base       = staged_base[n];
@@ -173,6 +187,7 @@ module atu_decoder_bank #(
         select_ways       = staged_format[n][2:0];
         select_table_base = staged_table_base[n];
         select_committed  = committed[n];
+        select_locked     = locked[n];
       end
     end
   end
diff --git a/rtl/atu_port.sv b/rtl/atu_port.sv
index f06b3a8..2b550ef 100644
--- a/rtl/atu_port.sv
+++ b/rtl/atu_port.sv
@@ -128,6 +128,8 @@ module atu_port #(
   logic [2:0]  select_ways;
   logic [9:0]  select_table_base;
   logic        select_committed;
+  logic        lock;
+  logic        select_locked;
 
   logic [3:0]  window_select;
   logic        window_write;
@@ -167,12 +169,14 @@ module atu_port #(
     .stage_data          (stage_data),
     .commit              (commit),
     .uncommit            (uncommit),
+    .lock                (lock),
     .select_base         (select_base),
     .select_size         (select_size),
     .select_gran         (select_gran),
     .select_ways         (select_ways),
     .select_table_base   (select_table_base),
     .select_committed    (select_committed),
+    .select_locked       (select_locked),
     .window_select       (window_select),
     .window_write        (window_write),
     .window_field        (window_field),
@@ -223,12 +227,14 @@ module atu_port #(
     .stage_data          (stage_data),
     .commit              (commit),
     .uncommit            (uncommit),
+    .lock                (lock),
     .select_base         (select_base),
     .select_size         (select_size),
     .select_gran         (select_gran),
     .select_ways         (select_ways),
     .select_table_base   (select_table_base),
     .select_committed    (select_committed),
+    .select_locked       (select_locked),
     .decode_hpa          (decode_hpa),
     .decode_hit          (decode_hit),
     .decode_by_three     (decode_by_three),
diff --git a/rtl/atu_port_regs.sv b/rtl/atu_port_regs.sv
index 5ddca0d..6f64eae 100644
--- a/rtl/atu_port_regs.sv
+++ b/rtl/atu_port_regs.sv
@@ -26,12 +26,14 @@ module atu_port_regs
   output logic [23:0] stage_data,
   output logic        commit,
   output logic        uncommit,
+  output logic        lock,
   input  logic [23:0] select_base,
   input  logic [23:0] select_size,
   input  logic [2:0]  select_gran,
   input  logic [2:0]  select_ways,
   input  logic [9:0]  select_table_base,
   input  logic        select_committed,
+  input  logic        select_locked,
 
   // Reverse-map windows
   output logic [3:0]  window_select,
@@ -87,9 +89,12 @@ module atu_port_regs
   assign raw_write   = reg_addr[11];
   assign bad_address = ~(in_decoders | in_windows | in_counters | in_table);
 
-  // A commit with staging gran 7 and any counter write are refused.
+  // A commit with staging gran 7, a lock without commit, any write to a
+  // locked decoder and any counter write are refused.
   assign refused = reg_write
                  & ((in_decoders & (reg_addr[3:0] == 4'd4) & reg_wdata[0] & (select_gran == 3'd7))
+                    | (in_decoders & (reg_addr[3:0] == 4'd4) & reg_wdata[1] & ~reg_wdata[0])
+                    | (in_decoders & select_locked)
                     | in_counters);
 
   assign perform = pending & ~bad_address & ~refused;
@@ -104,6 +109,7 @@ module atu_port_regs
   assign stage_write    = perform & reg_write & in_decoders & ~reg_addr[2];
   assign commit         = perform & reg_write & in_decoders & reg_addr[2] & reg_wdata[0];
   assign uncommit       = perform & reg_write & in_decoders & reg_addr[2] & ~reg_wdata[0];
+  assign lock           = perform & reg_write & in_decoders & reg_addr[2] & reg_wdata[1];
 
   assign window_select  = reg_addr[5:2];
   assign window_field   = reg_addr[1:0];
@@ -176,7 +182,7 @@ module atu_port_regs
         3'd1:    read_value[23:0] = select_size;
         3'd2:    read_value[5:0]  = {select_gran, select_ways};
         3'd3:    read_value[9:0]  = select_table_base;
-        default: read_value[0]    = select_committed;
+        default: read_value[1:0]  = {select_locked, select_committed};
       endcase
     end else if (in_windows) begin
       case (reg_addr[1:0])
