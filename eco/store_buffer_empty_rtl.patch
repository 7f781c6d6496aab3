diff -ru a/rtl/l1d.sv b/rtl/l1d.sv
--- a/rtl/l1d.sv
+++ b/rtl/l1d.sv
@@ -178,6 +178,7 @@
   logic [1:0]           merge_entry;
 
   logic                 parity_error;
+  logic                 store_buffer_empty;
   logic [5:0]           parity_set;
   logic [1:0]           parity_way;
   logic [7:0]           parity_count;
@@ -218,6 +219,7 @@
     .update_record_sectors (update_record_sectors),
     .beat_send             (beat_send),
     .beat_entry            (beat_entry),
+    .store_buffer_empty    (store_buffer_empty),
     .issue_load            (issue_load),
     .issue_store           (issue_store),
     .issue_update          (issue_update),
@@ -516,6 +518,7 @@
     .status_link_up       (link_up),
     .status_ack_error     (ack_error),
     .status_parity_error  (parity_error),
+    .status_store_buffer_empty (store_buffer_empty),
     .agent_count          (agent_count),
     .system_count         (system_count),
     .parity_set           (parity_set),
diff -ru a/rtl/l1d_apb_regs.sv b/rtl/l1d_apb_regs.sv
--- a/rtl/l1d_apb_regs.sv
+++ b/rtl/l1d_apb_regs.sv
@@ -22,6 +22,7 @@
     input  logic        status_link_up,
     input  logic        status_ack_error,
     input  logic        status_parity_error,
+    input  logic        status_store_buffer_empty,
     input  logic [9:0]  agent_count,
     input  logic [9:0]  system_count,
     input  logic [5:0]  parity_set,
@@ -258,7 +259,8 @@
   // Select the addressed status word
   always_comb begin
     case (capture_field_q[1:0])
-      2'd0: status_word = {system_count, agent_count, 9'd0, status_parity_error, status_ack_error, status_link_up};
+      2'd0: status_word = {system_count, agent_count, 8'd0, status_store_buffer_empty, status_parity_error,
+                           status_ack_error, status_link_up};
       2'd1: status_word = {16'd0, parity_count, parity_way, parity_set};
       2'd2: status_word = load_hits;
       default: status_word = load_misses;
diff -ru a/rtl/l1d_request.sv b/rtl/l1d_request.sv
--- a/rtl/l1d_request.sv
+++ b/rtl/l1d_request.sv
@@ -37,6 +37,7 @@
   input  logic [3:0]                    update_record_sectors,
   input  logic                          beat_send,
   input  logic [1:0]                    beat_entry,
+  output logic                          store_buffer_empty,
 
   output logic                          issue_load,
   output logic                          issue_store,
@@ -124,6 +125,9 @@
 
   assign store_write = accept_store;
 
+  // No entry holds a store in this cycle (STATUS bit 3, from release 2.1)
+  assign store_buffer_empty = ~|entry_live;
+
   // An entry counts as free for the next accept if it retires by then for certain. One loaded at
   // this edge does not, even by a store with an empty mask, to keep the mask check off ready.
   always_comb begin
