diff --git a/design.json b/design.json
index 56a416e..2216606 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+test=parity",
       "+test=cases",
       "+test=random +seed=1",
-      "+test=fill_buffer,return_only,reset_requests"
+      "+test=fill_buffer,return_only,reset_requests,store_buffer"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/l1d_tb.sv b/tb/l1d_tb.sv
index 80c9951..5378fe7 100644
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -983,7 +983,8 @@ module l1d_tb;
     test_names(names);
     foreach (names[i]) begin
       if (!(names[i] inside {"workload", "loads", "stores", "ordering", "backpressure", "resets", "handshake", "apb",
-                             "parity", "cases", "random", "fill_buffer", "return_only", "reset_requests"}) ||
+                             "parity", "cases", "random", "fill_buffer", "return_only", "reset_requests",
+                             "store_buffer"}) ||
           test_position(names[i]) != i) begin
         fail($sformatf("unknown or repeated test %s", names[i]));
         finish_bench();
@@ -1009,5 +1010,10 @@ module l1d_tb;
     test_reset_requests();
     end_test();
   end
+  initial if (test_position("store_buffer") >= 0) begin
+    begin_test("store_buffer");
+    test_store_buffer();
+    end_test();
+  end
 
 endmodule
diff --git a/tb/l1d_tb_tests.svh b/tb/l1d_tb_tests.svh
index a8ac71e..9b0d3e6 100644
--- a/tb/l1d_tb_tests.svh
+++ b/tb/l1d_tb_tests.svh
@@ -69,7 +69,7 @@
     void'(load(addr, FULL, HINT_HIT));
     wait_quiet();
     expect_register(REG_ID, ID_VALUE);
-    expect_register(REG_STATUS, 32'h1, 32'h7);
+    expect_register(REG_STATUS, 32'h9, 32'hF);
     $display("%s: loads, store and release work", label);
   endtask
 
@@ -1586,13 +1586,13 @@
     wait_drained();
     u_l2.inject_ack(AGENT);
     repeat (4) @(posedge core_clk);
-    expect_register(REG_STATUS, 32'h7);
+    expect_register(REG_STATUS, 32'hF);
     check_hinted_counters();
     start = u_ref.cycle;
     write_register(REG_COMMAND, 32'h7);
     u_ref.acquire(1, start);
     restart_counts(0, 0);
-    expect_register(REG_STATUS, 32'h1);
+    expect_register(REG_STATUS, 32'h9);
     expect_register(REG_PARITY_LOG, 0);
     check_hinted_counters();
 
@@ -1628,7 +1628,7 @@
     expect_register(12'h003, ID_VALUE);
     expect_register(REG_CTRL, 0, 32'h1);
     expect_register(REG_COMMAND, 0);
-    expect_register(REG_STATUS, 32'h1);
+    expect_register(REG_STATUS, 32'h9);
     expect_register(REG_PARITY_LOG, 0);
     expect_register(REG_LOAD_HITS, 0);
     expect_register(REG_LOAD_MISSES, 0);
@@ -1664,19 +1664,19 @@
     expect_store_counters(5, 2);
     u_l2.ack_hold = 0;
     wait_quiet();
-    expect_register(REG_STATUS, 32'h1);
+    expect_register(REG_STATUS, 32'h9);
 
     // Acknowledgment with no store outstanding, then CLEAR_ERRORS
     u_l2.inject_ack(AGENT);
     repeat (4) @(posedge core_clk);
-    expect_register(REG_STATUS, 32'h3);
+    expect_register(REG_STATUS, 32'hB);
     write_register(REG_COMMAND, 32'h2);
-    expect_register(REG_STATUS, 32'h1);
+    expect_register(REG_STATUS, 32'h9);
     u_l2.inject_ack(SYSTEM);
     repeat (4) @(posedge core_clk);
-    expect_register(REG_STATUS, 32'h3);
+    expect_register(REG_STATUS, 32'hB);
     write_register(REG_COMMAND, 32'h2);
-    expect_register(REG_STATUS, 32'h1);
+    expect_register(REG_STATUS, 32'h9);
     expect_register(REG_COMMAND, 0);
 
     // INVALIDATE clears every line, kernel-constant ones too
@@ -1706,19 +1706,19 @@
     repeat (4) @(posedge core_clk);
     write_register(REG_COMMAND, 32'h1);
     u_ref.acquire(1);
-    expect_register(REG_STATUS, 32'h3);
+    expect_register(REG_STATUS, 32'hB);
     write_register(REG_CTRL, 0);
-    expect_register(REG_STATUS, 32'h3);
+    expect_register(REG_STATUS, 32'hB);
     warm('{addr});
     write_register(REG_COMMAND, 32'h2);
-    expect_register(REG_STATUS, 32'h1);
+    expect_register(REG_STATUS, 32'h9);
     void'(load(addr, FULL, HINT_HIT));
     wait_drained();
     u_l2.inject_ack(SYSTEM);
     repeat (4) @(posedge core_clk);
     write_register(REG_COMMAND, 32'h3);
     u_ref.acquire(1);
-    expect_register(REG_STATUS, 32'h1);
+    expect_register(REG_STATUS, 32'h9);
     void'(load(addr, FULL, HINT_MISS));
     wait_drained();
     check_counters_add_up();
@@ -2083,7 +2083,7 @@
     $display("random: %0d writes by other units", u_l2.other_unit_writes);
     write_register(REG_CTRL, 0);
     apb_access(0, REG_STATUS, '0, value, status);
-    if (status != APB_OK || value[1] || value[21:12] != 0) begin
+    if (status != APB_OK || value[1] || !value[3] || value[21:12] != 0) begin
       fail($sformatf("STATUS %h after random traffic", value));
     end
     check_counters_add_up();
@@ -2570,3 +2570,247 @@
     basic_check("reset_requests: after the sweep");
     check_counters_add_up();
   endtask
+
+  // Store-buffer state in STATUS
+
+  realtime core_rise_ns = 0;
+
+  always @(posedge core_clk) begin
+    core_rise_ns = $realtime;
+  end
+
+  function automatic logic [31:0] status_value(bit empty, int agent, int system);
+    return status_counters(agent, system) | {28'd0, empty, 3'b001};
+  endfunction
+
+  // Wait for an APB edge that puts the request edge of the next access, three APB edges on, 0.1 to
+  // 0.4 core periods after a core edge. The APB clock is 8.5 core periods long, so no edge of the
+  // access then meets a core edge, and the count of core edges from psel to the request edge is fixed.
+  task automatic align_apb_edges();
+    real phase;
+    do begin
+      @(posedge apb_clk);
+      phase = ($realtime + 3.0 * APB_PERIOD_NS - core_rise_ns) / core_period_ns;
+      phase = phase - $floor(phase);
+    end while (phase < 0.1 || phase > 0.4);
+  endtask
+
+  // Read STATUS with a store planned offset core edges after the request edge, the first core
+  // edge after the APB edge that raises the request (two APB edges after psel). taken returns the
+  // edge at which the store was accepted, counted the same way.
+  task automatic store_near_snapshot(int offset, line_t addr, mask_t mask, logic scope, output int taken,
+                                     output logic [31:0] value);
+    int tag = -1;
+    longint planned = -1;
+    longint request_edge = -1;
+
+    // Read and offer the store together
+    align_apb_edges();
+    fork
+      read_register(REG_STATUS, value);
+      begin
+        @(posedge apb_clk);
+        planned = cycle + longint'($floor(2.0 * APB_PERIOD_NS / core_period_ns)) + offset;
+        while (cycle < planned - 1) begin
+          @(negedge core_clk);
+        end
+        tag = store(addr, mask, scope);
+      end
+      begin
+        repeat (3) @(posedge apb_clk);
+        request_edge = cycle;
+      end
+    join
+
+    // Measure where the store was taken
+    wait_accepted(tag);
+    taken = int'(accept_cycle_of_tag[tag] - request_edge);
+    if (accept_cycle_of_tag[tag] != planned) begin
+      fail($sformatf("store planned for edge %0d of the read taken at edge %0d", planned - request_edge, taken));
+    end
+  endtask
+
+  function automatic string snapshot_place(int lead);
+    case (lead)
+      -1: return "accepted at the edge that ends the snapshot cycle";
+      0: return "accepted at the capture edge";
+      1: return "accepted one edge before the capture edge";
+      2: return "retiring at the edge that ends the snapshot cycle";
+      3: return "retired at the capture edge";
+      default: return (lead < 0) ? $sformatf("accepted %0d edges after the capture edge", -lead) :
+                                   $sformatf("accepted %0d edges before the capture edge", lead);
+    endcase
+  endfunction
+
+  // Hold back the L2's credits and spend the block's own on one-beat stores, one at a time, so no
+  // store is left waiting
+  task automatic use_up_credits();
+    u_l2.credit_hold = 1;
+    repeat (4) @(posedge core_clk);
+    while (u_l2.block_credits > 0) begin
+      void'(store(fresh_any(), byte_range(0, 7)));
+      wait_drained();
+    end
+    wait_quiet();
+  endtask
+
+  task automatic test_store_buffer();
+    line_t resident;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int taken;
+    int counted;
+    int snapshot_edge;
+    int last_counted = -1000;
+    int first_uncounted = 1000;
+    int offsets [$];
+    logic [31:0] values [$];
+    bit scopes [$];
+    int edge_cases [int];
+
+    bring_up();
+
+    // Idle after reset
+    $display("store_buffer: idle after reset");
+    expect_register(REG_STATUS, status_value(1, 0, 0));
+
+    // Empty-mask stores while the credits are withheld
+    $display("store_buffer: empty-mask stores with the request credits withheld");
+    use_up_credits();
+    fork
+      begin
+        for (int k = 0; k < 80; k++) begin
+          void'(store(fresh_any(), EMPTY, 1'(k % 2)));
+        end
+        wait_drained();
+      end
+      begin
+        for (int k = 0; k < 3; k++) begin
+          expect_register(REG_STATUS, status_value(1, 0, 0));
+        end
+      end
+    join
+
+    // Store held in the entry for want of credits
+    $display("store_buffer: full-line store held for want of request credits");
+    void'(store(fresh_any(), FULL, SYSTEM));
+    repeat (20) @(posedge core_clk);
+    expect_register(REG_STATUS, status_value(0, 1, 1));
+    expect_register(REG_STATUS, status_value(0, 1, 1));
+
+    // Retired with its acknowledgment outstanding
+    $display("store_buffer: store sent, acknowledgment held");
+    u_l2.ack_hold = 1;
+    u_l2.credit_hold = 0;
+    wait_drained();
+    expect_register(REG_STATUS, status_value(1, 1, 1));
+    u_l2.ack_hold = 0;
+    wait_quiet();
+    expect_register(REG_STATUS, status_value(1, 0, 0));
+
+    // Sweep one full-line store across the snapshot, once per scope, with its acknowledgment held
+    $display("store_buffer: full-line stores swept across the snapshot cycle");
+    for (int pass = 0; pass < 2; pass++) begin
+      string scope_name = (pass == 0) ? "agent" : "system";
+      for (int offset = -4; offset <= 8; offset++) begin
+        u_l2.ack_hold = 1;
+        store_near_snapshot(offset, fresh_any(), FULL, 1'(pass), taken, value);
+        u_l2.ack_hold = 0;
+        wait_quiet();
+        offsets.push_back(taken);
+        values.push_back(value);
+        scopes.push_back(1'(pass));
+        $display("store_buffer: %s store taken at edge %0d of the read: STATUS %h", scope_name, taken, value);
+      end
+    end
+
+    // Place the capture edge by the agent counter of the same snapshot, which counts a store at its edge 2
+    foreach (values[i]) begin
+      counted = int'(values[i][21:12]);
+      if (counted == 1 && offsets[i] > last_counted) begin
+        last_counted = offsets[i];
+      end else if (counted == 0 && offsets[i] < first_uncounted) begin
+        first_uncounted = offsets[i];
+      end else if (counted > 1) begin
+        fail($sformatf("agent counter %0d with one store outstanding", counted));
+      end
+    end
+    if (last_counted + 1 != first_uncounted) begin
+      fail($sformatf("the agent counter counts the store for offsets up to %0d and misses it from %0d", last_counted,
+                     first_uncounted));
+      return;
+    end
+    snapshot_edge = last_counted + 2;
+    $display("store_buffer: capture edge at edge %0d of the read", snapshot_edge);
+
+    // Check each read against the entry's live interval, from acceptance at edge 0 to retirement at edge 3
+    foreach (values[i]) begin
+      int lead = snapshot_edge - offsets[i];
+      counted = int'(lead >= 2);
+      expected = status_value(lead < 0 || lead > 2, counted, scopes[i] ? counted : 0);
+      if (values[i] != expected) begin
+        fail($sformatf("STATUS %h with a full-line store %s, expected %h", values[i], snapshot_place(lead),
+                       expected));
+      end
+      edge_cases[lead] = 1;
+    end
+    foreach (edge_cases[lead]) begin
+      if (lead >= -1 && lead <= 3) begin
+        $display("store_buffer: swept a store %s", snapshot_place(lead));
+      end
+    end
+    for (int lead = -1; lead <= 3; lead++) begin
+      if (!edge_cases.exists(lead)) begin
+        fail($sformatf("the sweep never read STATUS with a store %s", snapshot_place(lead)));
+      end
+    end
+
+    // Place empty-mask stores inside the window where a full-line store is seen
+    $display("store_buffer: empty-mask stores at the capture edge and the two edges before it");
+    for (int lead = 0; lead <= 2; lead++) begin
+      store_near_snapshot(snapshot_edge - lead, fresh_any(), EMPTY, AGENT, taken, value);
+      wait_quiet();
+      if (value != status_value(1, 0, 0)) begin
+        fail($sformatf("STATUS %h with an empty-mask store %s", value, snapshot_place(snapshot_edge - taken)));
+      end
+    end
+
+    // Partial stores that hit wait for their update after a full-line store would have retired
+    $display("store_buffer: partial stores that hit, read 3 to 5 edges after acceptance");
+    resident = fresh_any();
+    warm('{resident});
+    for (int lead = 3; lead <= 5; lead++) begin
+      u_l2.ack_hold = 1;
+      store_near_snapshot(snapshot_edge - lead, resident, byte_range(0, 7), AGENT, taken, value);
+      u_l2.ack_hold = 0;
+      wait_quiet();
+      if (value != status_value(0, 1, 0)) begin
+        fail($sformatf("STATUS %h with a partial store that hit, %s", value, snapshot_place(snapshot_edge - taken)));
+      end
+    end
+    void'(load(resident, FULL, HINT_HIT));
+    wait_drained();
+
+    // Loads and fills never enter the bit
+    $display("store_buffer: load miss with its fill held");
+    u_l2.fill_hold = 1;
+    void'(load(fresh_any(), FULL, HINT_MISS));
+    wait_reads(u_l2.reads_total + 1);
+    expect_register(REG_STATUS, status_value(1, 0, 0));
+    u_l2.fill_hold = 0;
+    wait_drained();
+
+    // A core reset empties the store buffer and the counters
+    $display("store_buffer: core reset with a store held for want of credits");
+    use_up_credits();
+    void'(store(fresh_any(), FULL));
+    repeat (20) @(posedge core_clk);
+    expect_register(REG_STATUS, status_value(0, 1, 0));
+    assert_resets(1, 0);
+    #(RESET_MIN_NS);
+    release_resets(1, 0);
+    u_l2.credit_hold = 0;
+    wait_link();
+    expect_register(REG_STATUS, status_value(1, 0, 0));
+    basic_check("store_buffer: after the core reset");
+  endtask
