diff --git a/tb/l1d_tb_tests.svh b/tb/l1d_tb_tests.svh
index 10af66b..a8ac71e 100644
--- a/tb/l1d_tb_tests.svh
+++ b/tb/l1d_tb_tests.svh
@@ -1331,6 +1331,284 @@
     basic_check("handshake: after the sweep");
   endtask
 
+  // Load counters and CLEAR_COUNTERS
+
+  // Restart the bench's own load counts from what the block counted after a clear
+  function automatic void restart_counts(int hits, int misses);
+    hinted_hits = hits;
+    hinted_misses = misses;
+    unhinted_loads = 0;
+    loads_since_reset = hits + misses;
+  endfunction
+
+  // Write COMMAND and start a stream of loads offset core cycles after psel rises
+  task automatic command_during_stream(logic [31:0] command, line_t stream [$], bit is_hit [$], int offset,
+                                       output int first_tag, output longint start_cycle, output longint end_cycle);
+    int waits = 0;
+    first_tag = -1;
+    start_cycle = -1;
+    end_cycle = -1;
+    fork
+      begin
+        write_register(REG_COMMAND, command);
+        end_cycle = cycle;
+      end
+      begin
+        do begin
+          @(negedge apb_clk);
+          waits += int'(apb_psel && apb_penable && !apb_pready);
+        end while (!(apb_psel && apb_penable && apb_pready));
+      end
+      begin
+        while (!apb_psel) begin
+          @(posedge core_clk);
+        end
+        start_cycle = cycle;
+        repeat (offset) @(posedge core_clk);
+        first_tag = next_tag;
+        foreach (stream[i]) begin
+          void'(load(stream[i], FULL, is_hit[i] ? HINT_HIT : HINT_MISS));
+        end
+      end
+    join
+
+    // Check the wait states of a write without INVALIDATE
+    if (!command[0] && waits != 4) begin
+      fail($sformatf("COMMAND write %h took %0d wait states, not 4", command, waits));
+    end
+  endtask
+
+  // Loads leave the data stage in the order accepted, so after a clear in mid-stream the block
+  // must count exactly a tail of the stream. A load answered before psel rose was cleared, and a
+  // load accepted after pready was counted. first_counted is the position of the tail's first load.
+  task automatic check_counted_tail(int first_tag, bit is_hit [$], longint start_cycle, longint end_cycle,
+                                    output int first_counted, output int hits, output int misses);
+    logic [31:0] hit_value;
+    logic [31:0] miss_value;
+    int tail_hits = 0;
+    int tag;
+
+    // Read both counters
+    read_register(REG_LOAD_HITS, hit_value);
+    read_register(REG_LOAD_MISSES, miss_value);
+    hits = int'(hit_value);
+    misses = int'(miss_value);
+    first_counted = is_hit.size() - hits - misses;
+    if (hit_value > 32'(is_hit.size()) || miss_value > 32'(is_hit.size()) || first_counted < 0) begin
+      fail($sformatf("LOAD_HITS %0d and LOAD_MISSES %0d after CLEAR_COUNTERS, but the stream since has %0d loads",
+                     hits, misses, is_hit.size()));
+      first_counted = -1;
+      return;
+    end
+
+    // Match the hits of the tail
+    for (int i = first_counted; i < is_hit.size(); i++) begin
+      tail_hits += int'(is_hit[i]);
+    end
+    if (tail_hits != hits) begin
+      fail($sformatf("LOAD_HITS %0d and LOAD_MISSES %0d after CLEAR_COUNTERS, but the last %0d loads hold %0d hits",
+                     hits, misses, hits + misses, tail_hits));
+    end
+
+    // Hold the tail inside the access
+    for (int i = 0; i < is_hit.size(); i++) begin
+      tag = first_tag + i;
+      if (i >= first_counted && response_cycle_of_id[id_of_tag[tag]] < start_cycle) begin
+        fail($sformatf("load %0d of the stream, answered before the COMMAND write began, counted after the clear", i));
+      end
+      if (i < first_counted && accept_cycle_of_tag[tag] >= end_cycle) begin
+        fail($sformatf("load %0d of the stream, accepted after the COMMAND write completed, not counted", i));
+      end
+    end
+  endtask
+
+  // CLEAR_COUNTERS alone against a random stream of hits and misses at each offset
+  task automatic clear_counters_sweep(line_t hit_lines [$], int spare_sets [$]);
+    line_t stream [$];
+    bit is_hit [$];
+    int first_tag;
+    int first_counted;
+    int hits;
+    int misses;
+    longint start_cycle;
+    longint end_cycle;
+
+    for (int offset = 0; offset < 36; offset += 2) begin
+      // Draw the stream
+      stream.delete();
+      is_hit.delete();
+      for (int i = 0; i < 12; i++) begin
+        is_hit.push_back($urandom_range(2) != 0);
+        stream.push_back(is_hit[i] ? hit_lines[i % hit_lines.size()] :
+                         fresh_line(spare_sets[$urandom_range(spare_sets.size() - 1)]));
+      end
+
+      // Clear during the stream and check the tail
+      command_during_stream(32'h4, stream, is_hit, offset, first_tag, start_cycle, end_cycle);
+      wait_drained();
+      check_counted_tail(first_tag, is_hit, start_cycle, end_cycle, first_counted, hits, misses);
+      restart_counts(hits, misses);
+      $display("apb: CLEAR_COUNTERS %0d cycles after psel, stream from cycle %0d: %0d hits and %0d misses counted",
+               offset, accept_cycle_of_tag[first_tag] - start_cycle, hits, misses);
+    end
+  endtask
+
+  // Pin the clear's edge with the parity log. CLEAR_ERRORS pulses in the same cycle and follows
+  // the same rule, and every second load of the stream meets a parity error in a set of its own,
+  // so the logged set names the first error counted after the clear and LOAD_MISSES must equal
+  // the logged count. The stream runs back to back, so a counted tail that starts with a hit
+  // after an error, or with an error after a hit, starts in the clear's own cycle.
+  task automatic clear_edge_sweep(line_t hit_lines [$], line_t parity_lines [$], int parity_sets [$]);
+    line_t stream [$];
+    bit is_hit [$];
+    int first_tag;
+    int first_counted;
+    int hits;
+    int misses;
+    int count;
+    int set;
+    int way;
+    longint start_cycle;
+    longint end_cycle;
+    longint first_hit_response;
+    logic [31:0] log_value;
+    string boundary;
+    int hit_boundaries = 0;
+    int miss_boundaries = 0;
+
+    // Interleave hits and errors, a hit first and last
+    for (int k = 0; k < hit_lines.size(); k++) begin
+      stream.push_back(hit_lines[k]);
+      is_hit.push_back(1);
+      if (k < parity_lines.size()) begin
+        stream.push_back(parity_lines[k]);
+        is_hit.push_back(0);
+      end
+    end
+
+    for (int offset = 0; offset < 26; offset++) begin
+      // Corrupt way 0 of every error set and hold the fills
+      foreach (parity_sets[k]) begin
+        corrupt_stored(parity_sets[k], tag_bit(0));
+      end
+      u_l2.fill_hold = 1;
+
+      // Clear during the stream
+      command_during_stream(32'h6, stream, is_hit, offset, first_tag, start_cycle, end_cycle);
+      wait_accepted(first_tag + stream.size() - 1);
+      repeat (8) @(posedge core_clk);
+      u_l2.fill_hold = 0;
+      wait_drained();
+
+      // Check that the stream ran back to back
+      first_hit_response = response_cycle_of_id[id_of_tag[first_tag]];
+      for (int i = 0; i < stream.size(); i++) begin
+        if (accept_cycle_of_tag[first_tag + i] != accept_cycle_of_tag[first_tag] + i ||
+            is_hit[i] && response_cycle_of_id[id_of_tag[first_tag + i]] != first_hit_response + i) begin
+          fail($sformatf("load %0d of the error stream was not taken or answered back to back", i));
+        end
+      end
+
+      // Compare the counted tail with the parity log
+      read_register(REG_PARITY_LOG, log_value);
+      count = int'(log_value[15:8]);
+      way = int'(log_value[7:6]);
+      set = int'(log_value[5:0]);
+      check_counted_tail(first_tag, is_hit, start_cycle, end_cycle, first_counted, hits, misses);
+      restart_counts(hits, misses);
+      if (count > parity_lines.size() ||
+          count > 0 && (way != 0 || set != parity_sets[parity_lines.size() - count])) begin
+        fail($sformatf("PARITY_LOG %h after CLEAR_ERRORS in mid-stream", log_value));
+      end
+      if (misses != count) begin
+        fail($sformatf("LOAD_MISSES %0d, but PARITY_LOG counts %0d errors after the same clear", misses, count));
+      end
+
+      // Count the clears that met a load in their own cycle
+      boundary = "no load";
+      if (first_counted > 0 && first_counted < stream.size() && misses == count) begin
+        if (is_hit[first_counted]) begin
+          hit_boundaries++;
+          boundary = "a hit";
+        end else begin
+          miss_boundaries++;
+          boundary = "a miss";
+        end
+      end
+      $display("apb: CLEAR_ERRORS and CLEAR_COUNTERS %0d cycles after psel: %0d hits and %0d misses counted, %s",
+               offset, hits, misses, {boundary, " in the clear's cycle"});
+    end
+    if (hit_boundaries == 0 || miss_boundaries == 0) begin
+      fail($sformatf("the sweep put a hit in the clear's cycle %0d times and a miss %0d times, and needs both",
+                     hit_boundaries, miss_boundaries));
+    end
+  endtask
+
+  // Clears in mid-traffic and together with the other command bits
+  task automatic clear_counters_checks();
+    int sets [$];
+    int parity_sets [$];
+    int spare_sets [$];
+    line_t hit_lines [$];
+    line_t parity_lines [$];
+    longint start;
+
+    // Split the sets between hits, errors and misses
+    for (int set = 0; set < 64; set++) begin
+      sets.push_back(set);
+    end
+    sets.shuffle();
+    invalidate_command();
+    for (int k = 0; k < 8; k++) begin
+      hit_lines.push_back(fresh_line(sets[k]));
+    end
+    for (int k = 8; k < 15; k++) begin
+      parity_sets.push_back(sets[k]);
+      parity_lines.push_back(fresh_line(sets[k]));
+    end
+    for (int k = 15; k < 64; k++) begin
+      spare_sets.push_back(sets[k]);
+    end
+    warm(hit_lines);
+    warm(parity_lines);
+
+    $display("apb: CLEAR_COUNTERS against a stream of hits and misses");
+    clear_counters_sweep(hit_lines, spare_sets);
+    $display("apb: CLEAR_COUNTERS with CLEAR_ERRORS against a stream with parity errors");
+    clear_edge_sweep(hit_lines, parity_lines, parity_sets);
+    check_hinted_counters();
+
+    // Log an error and an acknowledgment error, then carry out all three bits in one write
+    $display("apb: INVALIDATE, CLEAR_ERRORS and CLEAR_COUNTERS in one write");
+    corrupt_stored(parity_sets[0], tag_bit(0));
+    void'(hinted_load(parity_lines[0], FULL, HINT_MISS));
+    void'(hinted_load(hit_lines[0], FULL, HINT_HIT));
+    wait_drained();
+    u_l2.inject_ack(AGENT);
+    repeat (4) @(posedge core_clk);
+    expect_register(REG_STATUS, 32'h7);
+    check_hinted_counters();
+    start = u_ref.cycle;
+    write_register(REG_COMMAND, 32'h7);
+    u_ref.acquire(1, start);
+    restart_counts(0, 0);
+    expect_register(REG_STATUS, 32'h1);
+    expect_register(REG_PARITY_LOG, 0);
+    check_hinted_counters();
+
+    // Expect every line to miss once
+    foreach (hit_lines[k]) begin
+      void'(hinted_load(hit_lines[k], FULL, HINT_MISS));
+    end
+    void'(hinted_load(parity_lines[0], FULL, HINT_MISS));
+    wait_drained();
+    foreach (hit_lines[k]) begin
+      void'(hinted_load(hit_lines[k], FULL, HINT_HIT));
+    end
+    wait_drained();
+    check_hinted_counters();
+  endtask
+
   // Registers
 
   task automatic test_apb();
@@ -1444,6 +1722,7 @@
     void'(load(addr, FULL, HINT_MISS));
     wait_drained();
     check_counters_add_up();
+    clear_counters_checks();
 
     // Unmapped addresses
     $display("apb: unmapped addresses");
@@ -1483,6 +1762,10 @@
     if (status != APB_ERROR) begin
       fail("INVALIDATE during a core reset did not end with apb_pslverr");
     end
+    apb_access(1, REG_COMMAND, 32'h4, value, status);
+    if (status != APB_ERROR) begin
+      fail("CLEAR_COUNTERS during a core reset did not end with apb_pslverr");
+    end
     expect_register(REG_ID, ID_VALUE);
     write_register(REG_CTRL, 1);
     expect_register(REG_CTRL, 1, 32'h1);
@@ -1490,6 +1773,25 @@
     wait_link();
     expect_register(REG_CTRL, 1, 32'h1);
     write_register(REG_CTRL, 0);
+
+    // Count loads from the reset, before and after the first core accesses, so a refused clear
+    // carried out late would show
+    restart_counts(0, 0);
+    lines.delete();
+    for (int i = 0; i < 3; i++) begin
+      lines.push_back(fresh_any());
+      void'(hinted_load(lines[i], FULL, HINT_MISS));
+    end
+    wait_drained();
+    void'(hinted_load(lines[0], FULL, HINT_HIT));
+    void'(hinted_load(lines[1], FULL, HINT_HIT));
+    wait_drained();
+    check_hinted_counters();
+    void'(hinted_load(lines[2], FULL, HINT_HIT));
+    void'(hinted_load(fresh_any(), FULL, HINT_MISS));
+    wait_drained();
+    check_hinted_counters();
+    $display("apb: CLEAR_COUNTERS refused during the core reset left the counts since reset");
     basic_check("apb: after the core reset");
   endtask
 
