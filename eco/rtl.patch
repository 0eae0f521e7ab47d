RTL change of release 1.3: the bank node's parity-error count (counter 4) saturates at 0xFFFF.
Applied by make eco-src to a copy of rtl/ in the build folder; rtl/ itself stays at release 1.2.

--- a/rtl/gmvc_bank_ring.sv
+++ b/rtl/gmvc_bank_ring.sv
@@ -11,9 +11,11 @@
   output logic        inject_parity
 );
 
-  // Events: lookups, hits, misses, fills delivered, parity errors
+  // Events: lookups, hits, misses, fills delivered, parity errors.
+  // The parity-error count saturates, so that a snapshot never reads a wrapped count.
   gmvc_ring_node #(
-    .HAS_INJECT (1)
+    .HAS_INJECT (1),
+    .SATURATE   (5'b10000)
   ) u_node (
     .ring_clk      (ring_clk),
     .ring_rst_n    (ring_rst_n),
--- a/rtl/gmvc_ring_node.sv
+++ b/rtl/gmvc_ring_node.sv
@@ -3,7 +3,9 @@
 // Nodes find their place by hop count, so NODE_ID only labels the instance.
 module gmvc_ring_node #(
   parameter int NODE_ID = 0,
-  parameter int HAS_INJECT = 0
+  parameter int HAS_INJECT = 0,
+  // Counters that stop at 0xFFFF instead of wrapping, one bit each
+  parameter logic [4:0] SATURATE = 5'b00000
 ) (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
@@ -190,12 +192,13 @@
     event_seen <= count_event;
   end
 
-  // Count events, held at zero by reset and by clear_counters
+  // Count events, held at zero by reset and by clear_counters.
+  // A saturating counter ignores its events once it reads 0xFFFF.
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     always_ff @(posedge clk) begin
       if (!rst_n || clear_core) begin
         counter[index] <= 16'h0000;
-      end else if (event_seen[index]) begin
+      end else if (event_seen[index] && !(SATURATE[index] && (&counter[index]))) begin
         counter[index] <= counter[index] + 16'h0001;
       end
     end
