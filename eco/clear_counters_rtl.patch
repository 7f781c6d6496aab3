diff --git a/rtl/l1d.sv b/rtl/l1d.sv
index 87173dd..071ee82 100644
--- a/rtl/l1d.sv
+++ b/rtl/l1d.sv
@@ -162,6 +162,7 @@ module l1d #(
   logic                 command_invalidate;
   logic                 command_taken;
   logic                 command_clear_errors;
+  logic                 command_clear_counters;
 
   logic [3:0]           sram_enable;
   logic [3:0]           sram_write;
@@ -257,6 +258,7 @@ module l1d #(
     .clear_system          (clear_system),
     .cfg_no_allocate       (cfg_no_allocate),
     .clear_errors          (command_clear_errors),
+    .clear_counters        (command_clear_counters),
     .vrf_rsp_ready         (vrf_rsp_ready),
     .stall                 (stall),
     .mshr_available        (mshr_available),
@@ -510,6 +512,7 @@ module l1d #(
     .command_invalidate   (command_invalidate),
     .command_taken        (command_taken),
     .command_clear_errors (command_clear_errors),
+    .command_clear_counters (command_clear_counters),
     .status_link_up       (link_up),
     .status_ack_error     (ack_error),
     .status_parity_error  (parity_error),
diff --git a/rtl/l1d_apb_regs.sv b/rtl/l1d_apb_regs.sv
index b94beef..0eb6183 100644
--- a/rtl/l1d_apb_regs.sv
+++ b/rtl/l1d_apb_regs.sv
@@ -18,6 +18,7 @@ module l1d_apb_regs (
     output logic        command_invalidate,
     input  logic        command_taken,
     output logic        command_clear_errors,
+    output logic        command_clear_counters,
     input  logic        status_link_up,
     input  logic        status_ack_error,
     input  logic        status_parity_error,
@@ -53,7 +54,7 @@ module l1d_apb_regs (
   logic          no_allocate_q;
   logic          request_q;
   logic          request_write_q;
-  logic [1:0]    request_field_q;
+  logic [2:0]    request_field_q;
   logic          core_reset_apb;
   logic          acknowledge_apb;
   logic          apb_clear;
@@ -63,18 +64,19 @@ module l1d_apb_regs (
   core_state_t   core_state_next;
   logic          acknowledge_q;
   logic          capture_write_q;
-  logic [1:0]    capture_field_q;
+  logic [2:0]    capture_field_q;
   logic [31:0]   snapshot_q;
   logic [31:0]   status_word;
   logic          invalidate_q;
   logic          clear_errors_q;
+  logic          clear_counters_q;
   logic          apb_reset_core;
   logic          request_core;
   logic          core_clear;
 
   // Ignore the byte offset, the unused write bits and the phase
   logic unused_bits;
-  assign unused_bits = ^{penable, paddr[1:0], pwdata[31:2]};
+  assign unused_bits = ^{penable, paddr[1:0], pwdata[31:3]};
 
   /* verilator lint_off PINCONNECTEMPTY */
 
@@ -190,7 +192,7 @@ module l1d_apb_regs (
   always_ff @(posedge apb_clk) begin
     if (start_handshake) begin
       request_write_q <= pwrite;
-      request_field_q <= pwrite ? pwdata[1:0] : paddr[3:2];
+      request_field_q <= pwrite ? pwdata[2:0] : {1'b0, paddr[3:2]};
     end
   end
 
@@ -255,7 +257,7 @@ module l1d_apb_regs (
 
   // Select the addressed status word
   always_comb begin
-    case (capture_field_q)
+    case (capture_field_q[1:0])
       2'd0: status_word = {system_count, agent_count, 9'd0, status_parity_error, status_ack_error, status_link_up};
       2'd1: status_word = {16'd0, parity_count, parity_way, parity_set};
       2'd2: status_word = load_hits;
@@ -272,9 +274,11 @@ module l1d_apb_regs (
   // Carry out the request, then hold the acknowledge until the request falls
   logic capture_invalidate;
   logic capture_clear_errors;
+  logic capture_clear_counters;
 
   assign capture_invalidate = capture_write_q && capture_field_q[0];
   assign capture_clear_errors = capture_write_q && capture_field_q[1];
+  assign capture_clear_counters = capture_write_q && capture_field_q[2];
 
   always_comb begin
     core_state_next = core_state_q;
@@ -310,16 +314,19 @@ module l1d_apb_regs (
       acknowledge_q <= 1'b0;
       invalidate_q <= 1'b0;
       clear_errors_q <= 1'b0;
+      clear_counters_q <= 1'b0;
     end else begin
       core_state_q <= core_state_next;
       acknowledge_q <= core_state_next == CORE_ACKNOWLEDGE;
       invalidate_q <= core_state_next == CORE_INVALIDATE;
       clear_errors_q <= core_state_q == CORE_CAPTURED && capture_clear_errors;
+      clear_counters_q <= core_state_q == CORE_CAPTURED && capture_clear_counters;
     end
   end
 
   assign command_invalidate = invalidate_q;
   assign command_clear_errors = clear_errors_q;
+  assign command_clear_counters = clear_counters_q;
 
   /* verilator lint_on PINCONNECTEMPTY */
 
diff --git a/rtl/l1d_tag_pipe.sv b/rtl/l1d_tag_pipe.sv
index 89dc6f5..22ed1b4 100644
--- a/rtl/l1d_tag_pipe.sv
+++ b/rtl/l1d_tag_pipe.sv
@@ -25,6 +25,7 @@ module l1d_tag_pipe #(
   input  logic                          clear_system,
   input  logic                          cfg_no_allocate,
   input  logic                          clear_errors,
+  input  logic                          clear_counters,
   input  logic                          vrf_rsp_ready,
 
   output logic                          stall,
@@ -738,13 +739,22 @@ module l1d_tag_pipe #(
     end
   end
 
+  // Clear the counts ahead of a load in the same cycle
+  logic [31:0] load_hits_base;
+  logic [31:0] load_misses_base;
+
+  assign load_hits_base = clear_counters ? 32'd0 : load_hits;
+  assign load_misses_base = clear_counters ? 32'd0 : load_misses;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       load_hits <= 32'd0;
       load_misses <= 32'd0;
-    end else if (d_advance) begin
-      if (d_count_hit) load_hits <= load_hits + 32'd1;
-      if (d_count_miss) load_misses <= load_misses + 32'd1;
+    end else begin
+      if (d_advance && d_count_hit) load_hits <= load_hits_base + 32'd1;
+      else if (clear_counters) load_hits <= 32'd0;
+      if (d_advance && d_count_miss) load_misses <= load_misses_base + 32'd1;
+      else if (clear_counters) load_misses <= 32'd0;
     end
   end
 
