diff -ru a/rtl/async_fifo.sv b/rtl/async_fifo.sv
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -12,7 +12,7 @@
   // WRITE SIDE
   input  logic write_clk,
   input  logic write_rst_n,                  // write domain reset
-  input  logic read_up_seen,                 // read domain out of reset, cleared at once by its reset
+  input  logic read_up_seen,                 // read domain out of reset, synchronized to write_clk
   input  logic write_valid,
   output logic write_ready,
   input  logic [WIDTH-1:0] write_data,
@@ -20,7 +20,7 @@
   // READ SIDE
   input  logic read_clk,
   input  logic read_rst_n,                   // read domain reset
-  input  logic write_up_seen,                // write domain out of reset, cleared at once by its reset
+  input  logic write_up_seen,                // write domain out of reset, synchronized to read_clk
   output logic read_valid,
   input  logic read_ready,
   output logic [WIDTH-1:0] read_data
diff -ru a/rtl/link_crossing.sv b/rtl/link_crossing.sv
--- a/rtl/link_crossing.sv
+++ b/rtl/link_crossing.sv
@@ -32,9 +32,9 @@
 );
 
   logic fabric_rst_n;
+  logic core_up_caught;                      // in the fabric domain, cleared at once by the core reset
   logic core_up;                             // in the fabric domain
   logic fabric_up;                           // in the core domain
-  logic fabric_running;                      // in the core domain, without the early fall
   logic outbound_valid;
   logic outbound_pop;
   logic [32:0] outbound_word;
@@ -50,30 +50,37 @@
     .rst_sync_n(fabric_rst_n)
   );
 
-  // These fall at once with the far reset and rise two cycles after it ends
-  sync_cell u_core_up_sync (
-    .clk(clk_fabric),
-    .rst_n(rst_core_n),
-    .d(1'b1),
-    .q(core_up)
-  );
+  // FAR RESETS
+  // Each side sees the other's reset through a synchronizer on its own clock, for
+  // the assertion as well as the release, so no running register takes it between
+  // its clock edges. These synchronizers have no reset of their own, because a FIFO
+  // half clears its pointer only while both sides are in reset.
 
+  // The fabric reset lasts at least one fabric cycle, longer than two core cycles
   sync_cell u_fabric_up_sync (
     .clk(clk_core),
-    .rst_n(fabric_rst_n),
-    .d(1'b1),
+    .rst_n(1'b1),
+    .d(fabric_rst_n),
     .q(fabric_up)
   );
 
-  // The parser and the arbiter see the fabric reset on clock edges only
-  sync_cell u_fabric_reset_seen_sync (
-    .clk(clk_core),
+  // A core reset can be shorter than a fabric cycle, so a stage that it clears
+  // holds it until the fabric clock has taken it.
+  sync_cell u_core_up_sync (
+    .clk(clk_fabric),
     .rst_n(rst_core_n),
-    .d(fabric_rst_n),
-    .q(fabric_running)
+    .d(1'b1),
+    .q(core_up_caught)
+  );
+
+  sync_cell u_core_up_seen_sync (
+    .clk(clk_fabric),
+    .rst_n(1'b1),
+    .d(core_up_caught),
+    .q(core_up)
   );
 
-  assign fabric_reset_seen = !fabric_running;
+  assign fabric_reset_seen = !fabric_up;
 
   // INBOUND
   async_fifo #(
