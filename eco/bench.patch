Bench change of release 1.3: the reference model saturates each bank node's parity-error count
at 0xFFFF, and the case +test=parity_saturate drives each bank's count past it in turn, then
clears bank 1's saturated count by a core reset in mid-traffic.
Applied by make eco-src after eco/rtl.patch; tb/ itself stays at release 1.2.

--- a/tb/gmvc_ref_pkg.sv
+++ b/tb/gmvc_ref_pkg.sv
@@ -456,6 +456,12 @@
       end
     endfunction
 
+    // Snapshot value of a counter. A bank's parity-error count stops at 0xFFFF, and every other count wraps.
+    function logic [15:0] snapshot(int node, int c);
+      if (node > 0 && c == 4 && count[node][c] > 32'hFFFF) return 16'hFFFF;
+      return 16'(count[node][c]);
+    endfunction
+
     // Hits, misses, fills and records can no longer be predicted
     function void forget_outcomes();
       for (int b = 1; b < NODES; b++)
@@ -574,6 +580,39 @@
         end
       end
     endfunction
+
+    // Counts of a window that held only these requests, on cold keys with at most one key of the
+    // injected bank in a set, each sent again only after its last response. Every lookup of a key in
+    // that bank after the first then meets its bad line, and every other key hits once filled.
+    function void expect_reissued(request_t requests [$], int rounds [$], int bank);
+      vertex_triple_t vertices;
+      int node;
+      for (int b = 1; b < NODES; b++)
+        for (int c = 0; c < COUNTERS; c++) begin
+          count[b][c] = 0;
+          known[b][c] = 1;
+        end
+      count[0][2] = 0;
+      known[0][2] = 1;
+      foreach (requests[r]) begin
+        vertices = request_vertices(requests[r]);
+        for (int n = 0; n < 3; n++) begin
+          node = vertices[n].bank + 1;
+          count[node][0] += rounds[r];
+          if (int'(vertices[n].bank) == bank) begin
+            count[node][2] += rounds[r];
+            count[node][3] += rounds[r];
+            count[node][4] += rounds[r] - 1;
+            count[0][2] += rounds[r];
+          end else begin
+            count[node][1] += rounds[r] - 1;
+            count[node][2]++;
+            count[node][3]++;
+            count[0][2]++;
+          end
+        end
+      end
+    endfunction
 
     // Mark the lines of a warm-up resident. Valid only after an idle invalidate-all
     // followed by traffic on these keys alone, with at most two keys a set.
--- a/tb/gmvc_tb.sv
+++ b/tb/gmvc_tb.sv
@@ -61,6 +61,8 @@
   localparam int RING_RELEASE   = 7;
   localparam int HANG_CYCLES    = 20000;
   localparam int MISS_REGISTERS = 12;
+  localparam int PARITY_ERRORS  = 65600;
+  localparam int RESET_BANK     = 1;
 
   // Cases that hold fills back
   localparam int HOLD_SLOT      = 127;
@@ -774,7 +776,7 @@
       if (node > 0) fill_sum += ring_regs[node][5];
       for (int c = 0; c < COUNTERS; c++) begin
         value = ring_regs[node][REG_COUNT0 + c];
-        expected = 16'(cache.count[node][c]);
+        expected = cache.snapshot(node, c);
         if (node == 0 && c == 2 && window_invalidates > 0) continue;
         if (node == 0 && c == 3 && (window_invalidates > 0 || window_odd_loads)) continue;
         if (cache.known[node][c] && value !== expected)
@@ -1768,6 +1770,160 @@
     end
   endtask
 
+  // Parity errors past the top of each bank's count, one bank after another, so that the saturating
+  // logic of every bank partition is driven to 0xFFFF and past it. One bank's saturated count is then
+  // cleared by a core reset in mid-traffic.
+
+  task automatic test_parity_saturate();
+    load_all_memories();
+    for (int bank = 0; bank < BANKS; bank++) saturate_parity_count(bank, bank == RESET_BANK);
+  endtask
+
+  task automatic saturate_parity_count(int bank, bit reset_core);
+    request_t keys [$];
+    int key_tag [$];
+    int rounds [$];
+    bit set_used [SETS];
+    request_t request;
+    vertex_triple_t vertices;
+    vertex_t vertex;
+    int node;
+    int lookups;
+    int sent;
+    logic [15:0] value;
+    logic [15:0] expected;
+
+    node = bank + 1;
+    invalidate_all();
+    wait_ring_ready();
+
+    // Take a cold triangle for each response slot, with its key in this bank in a set of its own.
+    // Sixteen keys against twelve miss registers keep every register busy while responses return.
+    stim.phase_reset();
+    foreach (set_used[s]) set_used[s] = 0;
+    for (int tries = 0; tries < 1000 && keys.size() < BLOCK_SLOTS; tries++) begin
+      request = stim.cold_interior(0, 63, bank);
+      vertices = request_vertices(request);
+      foreach (vertices[n]) if (int'(vertices[n].bank) == bank) vertex = vertices[n];
+      if (set_used[vertex.set]) continue;
+      set_used[vertex.set] = 1;
+      keys.push_back(request);
+      key_tag.push_back(-1);
+      rounds.push_back(0);
+    end
+    if (keys.size() < BLOCK_SLOTS)
+      fail($sformatf("bench: only %0d keys found in distinct sets of bank %0d", keys.size(), bank));
+
+    // Send each key again as soon as its response is taken, so that its lookup meets the bad line
+    clear_counters();
+    set_inject(bank, 1);
+    lookups = PARITY_ERRORS + keys.size();
+    note($sformatf("%0d keys in bank %0d with parity injected, %0d lookups", keys.size(), bank, lookups));
+    sent = 0;
+    while (sent < lookups) begin
+      foreach (keys[k])
+        if (sent < lookups && (key_tag[k] < 0 || !tag_busy[key_tag[k]])) begin
+          key_tag[k] = queue_request(keys[k]);
+          rounds[k]++;
+          sent++;
+          if (sent % 16384 == 0) note($sformatf("bank %0d: %0d lookups sent", bank, sent));
+        end
+      @(negedge clk);
+    end
+    wait_idle(8);
+    set_inject(bank, 0);
+
+    // Compare every counter of every node with the model
+    cache.expect_reissued(keys, rounds, bank);
+    take_snapshot();
+    for (int n = 0; n < NODES; n++) begin
+      $display("[%8d] %s: node %0d counters %0d %0d %0d %0d %0d", cycle, test_name, n, ring_regs[n][2],
+               ring_regs[n][3], ring_regs[n][4], ring_regs[n][5], ring_regs[n][6]);
+      for (int c = 0; c < COUNTERS; c++) begin
+        value = ring_regs[n][REG_COUNT0 + c];
+        expected = cache.snapshot(n, c);
+        if (cache.known[n][c] && value !== expected)
+          fail($sformatf("node %0d counter %0d reads %h, expected %h", n, c, value, expected));
+      end
+    end
+    note($sformatf("bank %0d: COUNT4 %h after %0d parity errors, COUNT0 %0d after %0d lookups", bank,
+                   ring_regs[node][6], cache.count[node][4], ring_regs[node][2], cache.count[node][0]));
+    if (cache.count[node][4] <= 32'hFFFF || cache.count[node][0] <= 32'hFFFF)
+      fail($sformatf("bench: bank %0d: %0d parity errors and %0d lookups do not pass 65535", bank,
+                     cache.count[node][4], cache.count[node][0]));
+
+    // Clear the saturated count by a core reset, then refill one bad line, which the reset dropped
+    if (reset_core) begin
+      reset_saturated_count(bank, keys);
+      set_inject(bank, 1);
+      send_sequential(keys[0]);
+      set_inject(bank, 0);
+    end
+
+    // Clear the saturated count, then count one more error from zero
+    clear_counters();
+    take_snapshot();
+    if (ring_regs[node][6] !== 16'h0)
+      fail($sformatf("bank %0d COUNT4 reads %h after clear_counters, expected 0000", bank, ring_regs[node][6]));
+    send_sequential(keys[0]);
+    take_snapshot();
+    if (ring_regs[node][6] !== 16'h1)
+      fail($sformatf("bank %0d COUNT4 reads %h after one more parity error, expected 0001", bank,
+                     ring_regs[node][6]));
+    note($sformatf("bank %0d: COUNT4 %h after clear_counters and one more parity error", bank, ring_regs[node][6]));
+  endtask
+
+  // Lookups on the bad lines keep the saturated count at 0xFFFF until the core reset, which is asserted
+  // alone with lookups in flight. The first snapshot after the core has left reset must read zeros.
+  task automatic reset_saturated_count(int bank, request_t keys [$]);
+    int key_tag [$];
+    int node;
+    int lookups;
+    int sent;
+    logic [15:0] status;
+
+    node = bank + 1;
+    foreach (keys[k]) key_tag.push_back(-1);
+    set_inject(bank, 1);
+    lookups = 4 * keys.size();
+    sent = 0;
+    while (sent < lookups) begin
+      foreach (keys[k])
+        if (sent < lookups && (key_tag[k] < 0 || !tag_busy[key_tag[k]])) begin
+          key_tag[k] = queue_request(keys[k]);
+          sent++;
+        end
+      @(negedge clk);
+    end
+
+    // Reset once every lookup is accepted and before their responses return
+    while (request_queue.size() > 0) @(negedge clk);
+    if (outstanding == 0) fail($sformatf("bench: bank %0d: no lookup in flight at the core reset", bank));
+    note($sformatf("bank %0d: core reset with COUNT4 at ffff and %0d requests outstanding", bank, outstanding));
+    assert_core_reset(0.3);
+    cycles(6);
+    release_core_reset();
+
+    // Wait for the core to leave reset, on the third clk edge after the release, and for STATUS to show it
+    cycles(3);
+    ring_cycles(4);
+    ring_read(node, REG_STATUS, status);
+    if (status[1] !== 1'b0)
+      fail($sformatf("bank %0d STATUS reads %h 4 ring cycles after the core left reset", bank, status));
+
+    // Compare every counter with the model, which the reset cleared
+    take_snapshot();
+    for (int n = 0; n < NODES; n++)
+      for (int c = 0; c < COUNTERS; c++)
+        if (cache.known[n][c] && ring_regs[n][REG_COUNT0 + c] !== cache.snapshot(n, c))
+          fail($sformatf("node %0d counter %0d reads %h after a core reset, expected %h", n, c,
+                         ring_regs[n][REG_COUNT0 + c], cache.snapshot(n, c)));
+    if (ring_regs[node][6] !== 16'h0)
+      fail($sformatf("bank %0d COUNT4 reads %h in the first snapshot after a core reset, expected 0000", bank,
+                     ring_regs[node][6]));
+    note($sformatf("bank %0d: COUNT4 %h in the first snapshot after the core reset", bank, ring_regs[node][6]));
+  endtask
+
   // Ring access: addressing, CTRL, snapshot, counters and a read during a core reset
 
   task automatic test_ring();
@@ -2268,6 +2424,7 @@
       "misses":       test_misses();
       "loads":        test_loads();
       "parity":       test_parity();
+      "parity_saturate": test_parity_saturate();
       "ring":         test_ring();
       "fill_hazards": test_fill_hazards();
       "mesh":         test_mesh();
