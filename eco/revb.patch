diff -ruN base/design.json edit/design.json
--- base/design.json
+++ edit/design.json
@@ -75,18 +75,18 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
+      "+test=revb_workload",
       "+test=combining",
-      "+test=drops",
-      "+test=host_race,cut_claim,slot_overwrite,late_predictions,cut_after_claim,open_first_lag",
+      "+test=revb_drops",
+      "+test=revb_host_race,cut_claim,slot_overwrite,late_predictions,cut_after_claim,open_first_lag",
       "+test=backpressure",
-      "+test=reset_tracker",
+      "+test=revb_reset_tracker",
       "+test=reset_host",
       "+test=lag_sweep",
       "+test=same_slot",
-      "+test=workload +jitter=1",
-      "+test=drops +jitter=1",
-      "+test=open_chain,context_drop,host_reset_edges,host_reset_read"
+      "+test=revb_edges,open_chain,context_drop,host_reset_edges,host_reset_read",
+      "+test=revb_workload +jitter=1",
+      "+test=revb_drops +jitter=1"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN base/rtl/etrk.sv edit/rtl/etrk.sv
--- base/rtl/etrk.sv
+++ edit/rtl/etrk.sv
@@ -387,6 +387,7 @@
   logic [1:0]  extend_bank;
   logic [15:0] extend_phase;
   logic        extend_early_blank;
+  logic        extend_pilots;
   logic        extend_done;
   logic [8:0]  extend_fraction;
   logic [21:0] extend_residual;
@@ -402,6 +403,7 @@
     .bank             (extend_bank),
     .phase            (extend_phase),
     .early_blank      (extend_early_blank),
+    .pilots           (extend_pilots),
     .buffer_time_next (buffer_time_next),
     .buffer_read      (buffer_read),
     .buffer_address   (buffer_read_address),
@@ -580,6 +582,7 @@
     .extend_bank           (extend_bank),
     .extend_phase          (extend_phase),
     .extend_early_blank    (extend_early_blank),
+    .extend_pilots         (extend_pilots),
     .extend_done           (extend_done),
     .extend_fraction       (extend_fraction),
     .extend_residual       (extend_residual),
diff -ruN base/rtl/etrk_ahb.sv edit/rtl/etrk_ahb.sv
--- base/rtl/etrk_ahb.sv
+++ edit/rtl/etrk_ahb.sv
@@ -27,7 +27,7 @@
   output logic        response_accept
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4554_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4554_0002;
 
   typedef enum logic [2:0] {
     IDLE,
diff -ruN base/rtl/etrk_extend.sv edit/rtl/etrk_extend.sv
--- base/rtl/etrk_extend.sv
+++ edit/rtl/etrk_extend.sv
@@ -8,6 +8,7 @@
   input  logic [1:0]  bank,
   input  logic [15:0] phase,
   input  logic        early_blank,
+  input  logic        pilots,
 
   input  logic [23:0] buffer_time_next,
   output logic        buffer_read,
@@ -67,6 +68,17 @@
   logic        request_blank;
   logic        blank_first;
 
+  // a pilot block of 16 samples follows every 256 data symbols but the last
+  logic        pilot_format;
+  logic [4:0]  pilot_count;
+  logic        pilot_hold;
+  logic        pilot_next;
+  logic        issue_symbol;
+
+  assign pilot_hold = pilot_count != 5'd0;
+  assign pilot_next = pilot_format & (symbol[7:0] == 8'hff) & ~symbol_end;
+  assign issue_symbol = (priming == 2'd0) & ~pilot_hold;
+
   assign read_ahead = read_time - buffer_time_next;
   assign available = issuing & read_ahead[23];
   assign symbol_end = symbol == {last_segment, 6'h3f};
@@ -87,6 +99,8 @@
       request_final <= 1'b0;
       request_blank <= 1'b0;
       blank_first <= 1'b0;
+      pilot_format <= 1'b0;
+      pilot_count <= '0;
     end else begin
       buffer_read <= 1'b0;
       replica_read <= 1'b0;
@@ -96,24 +110,30 @@
         read_time <= start_time - 1'b1;
         blank_first <= early_blank;
         symbol <= '0;
+        pilot_format <= pilots;
       end else if (available) begin
         buffer_read <= 1'b1;
-        replica_read <= priming == 2'd0;
+        replica_read <= issue_symbol;
         buffer_address <= read_time[9:0];
         read_time <= read_time + 1'b1;
-        request_symbol <= priming == 2'd0;
+        request_symbol <= issue_symbol;
         request_first <= symbol[5:0] == 6'h00;
         request_last <= symbol[5:0] == 6'h3f;
         request_final <= symbol_end;
         request_blank <= blank_first & (priming == 2'd2);
         if (priming != 2'd0) begin
           priming <= priming - 1'b1;
+        end else if (pilot_hold) begin
+          pilot_count <= pilot_count - 1'b1;
         end else begin
           replica_address <= symbol;
           symbol <= symbol + 1'b1;
           if (symbol_end) begin
             issuing <= 1'b0;
           end
+          if (pilot_next) begin
+            pilot_count <= 5'd16;
+          end
         end
       end
     end
diff -ruN base/rtl/etrk_sequencer.sv edit/rtl/etrk_sequencer.sv
--- base/rtl/etrk_sequencer.sv
+++ edit/rtl/etrk_sequencer.sv
@@ -65,6 +65,7 @@
   output logic [1:0]  extend_bank,
   output logic [15:0] extend_phase,
   output logic        extend_early_blank,
+  output logic        extend_pilots,
   input  logic        extend_done,
   input  logic [8:0]  extend_fraction,
   input  logic [21:0] extend_residual,
@@ -132,6 +133,7 @@
   logic [3:0]  entry_length [8];
   logic [1:0]  entry_preamble [8];
   logic [1:0]  entry_bank [8];
+  logic        entry_pilots [8];
   logic [3:0]  entry_context [8];
   logic        entry_first [8];
   logic        entry_last [8];
@@ -165,7 +167,7 @@
 
   assign accept = desc_valid & desc_ready;
   assign incoming_entry = alloc_pointer[2:0];
-  assign incoming_format_bad = (incoming[47:46] != 2'd0) | ((incoming[35:32] == 4'd0) & incoming[37]);
+  assign incoming_format_bad = incoming[47] | ((incoming[35:32] == 4'd0) & incoming[37]);
   assign incoming_context_bad = 32'(incoming[43:40]) >= CONTEXTS;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -282,6 +284,7 @@
   logic        owner_refined_valid;
   logic        owner_switched;
   logic [3:0]  owner_length;
+  logic        owner_pilots;
   logic [23:0] switch_lead;
   logic        open_reached;
   logic        open_clear;
@@ -522,6 +525,7 @@
 
   // the early sample of a peak on the first uncut lag precedes the opening
   assign extend_early_blank = extension_first_lag;
+  assign extend_pilots = entry_pilots[extension_index];
 
   // update stage
   logic [2:0]  update_index;
@@ -581,7 +585,7 @@
   // descriptor fields, each entry clocked only when a descriptor is written into it
   for (genvar index = 0; index < 8; index++) begin : g_entry
     logic        clk_entry;
-    logic [61:0] stored;
+    logic [62:0] stored;
 
     etrk_clock_gate u_gate (
       .clk         (clk),
@@ -594,10 +598,11 @@
       if (!rst_n) begin
         stored <= '0;
       end else begin
-        stored <= {incoming[63:48], incoming[45:0]};
+        stored <= {incoming[46], incoming[63:48], incoming[45:0]};
       end
     end
 
+    assign entry_pilots[index] = stored[62];
     assign entry_carrier[index] = stored[61:46];
     assign entry_last[index] = stored[45];
     assign entry_first[index] = stored[44];
@@ -1057,6 +1062,7 @@
       owner_refined_valid <= 1'b0;
       owner_switched <= 1'b0;
       owner_length <= '0;
+      owner_pilots <= 1'b0;
       record_index[0] <= '0;
       record_index[1] <= '0;
       record_window[0] <= '0;
@@ -1071,7 +1077,7 @@
       end
 
       if (peak_taken & peak_of_owner) begin
-        owner_refined <= peak_is_below ? owner_end : peak_s0 + 24'({owner_length + 5'd1, 6'd0});
+        owner_refined <= peak_is_below ? owner_end : peak_s0 + 24'({owner_length + 5'd1, {2{owner_pilots}} & owner_length[3:2], 4'd0});
         owner_refined_valid <= 1'b1;
       end
 
@@ -1084,6 +1090,7 @@
         owner_refined_valid <= 1'b0;
         owner_switched <= 1'b0;
         owner_length <= entry_length[open_entry];
+        owner_pilots <= entry_pilots[open_entry];
         record_index[record_next] <= open_entry;
         record_window[record_next] <= open_window;
         record_cut[record_next] <= open_offset[6:0];
diff -ruN base/tb/etrk_tb.sv edit/tb/etrk_tb.sv
--- base/tb/etrk_tb.sv
+++ edit/tb/etrk_tb.sv
@@ -30,7 +30,7 @@
   localparam logic [15:0] LATENCY_MAX = 16'h0148;
   localparam logic [15:0] TIME = 16'h014C;
   localparam logic [15:0] UNLISTED = 16'h01FC;
-  localparam logic [31:0] ID_VALUE = 32'h4554_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4554_0002;
 
   real  period_ns;
   logic clk_sample;
@@ -1062,10 +1062,10 @@
 
     check_counters();
     check_memory_lanes();
-    if (test == "workload") begin
+    if (test == "revb_workload") begin
       check_latency();
     end
-    if (test == "reset_tracker") begin
+    if (test == "revb_reset_tracker") begin
       check_short_tracker_reset();
       check_pulse_tracker_reset();
     end
@@ -1266,7 +1266,7 @@
              test, sample_index, descriptors_accepted, received, expected_count, master_transfers, master_abandoned, reset_wait_checks,
              tracker_first_accesses, host_first_accesses, idle_cycles, gate_count, total);
     // the figures come from the real-time stream, not from one with late samples
-    if (test == "workload" && !$test$plusargs("jitter")) begin
+    if (test == "revb_workload" && !$test$plusargs("jitter")) begin
       $display("FIGURE msps %0.2f", last_accept_ps > first_accept_ps ? real'(sample_index - 1) * 1.0e6 / real'(last_accept_ps - first_accept_ps) : 0.0);
       $display("FIGURE lost_bursts %0d", lost_bursts);
       if (latency_read) begin
