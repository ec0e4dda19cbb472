diff -ru a/rtl/async_fifo.sv b/rtl/async_fifo.sv
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -13,6 +13,7 @@
   input  logic write_clk,
   input  logic write_rst_n,                  // write domain reset
   input  logic read_up_seen,                 // read domain out of reset, synchronized to write_clk
+  input  logic write_reset_echoed,           // read domain has seen the last write reset, on write_clk
   input  logic write_valid,
   output logic write_ready,
   input  logic [WIDTH-1:0] write_data,
@@ -21,6 +22,7 @@
   input  logic read_clk,
   input  logic read_rst_n,                   // read domain reset
   input  logic write_up_seen,                // write domain out of reset, synchronized to read_clk
+  input  logic read_reset_echoed,            // write domain has seen the last read reset, on read_clk
   output logic read_valid,
   input  logic read_ready,
   output logic [WIDTH-1:0] read_data
@@ -62,7 +64,9 @@
 
   // WRITE CONTROL
   // Either reset holds the control of each half, which is released on its own clock.
-  assign write_control_rst_n = write_rst_n & (read_up_seen | test_mode);
+  // After its own reset the half also waits until the other half has seen that
+  // reset, so it never takes an acknowledge from before it.
+  assign write_control_rst_n = write_rst_n & ((read_up_seen & write_reset_echoed) | test_mode);
 
   always_ff @(posedge write_clk or negedge write_control_rst_n) begin
     if (!write_control_rst_n) begin
@@ -94,7 +98,7 @@
 
   // WRITE POINTER
   // The pointer has no reset: it stops in reset, follows the read pointer
-  // while the read side is in reset, and clears only while both are.
+  // while its control is held, and clears only while both sides are in reset.
   assign write_binary = gray_to_binary(write_pointer);
   assign write_next = (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
 
@@ -147,7 +151,7 @@
   end
 
   // READ CONTROL
-  assign read_control_rst_n = read_rst_n & (write_up_seen | test_mode);
+  assign read_control_rst_n = read_rst_n & ((write_up_seen & read_reset_echoed) | test_mode);
 
   sync_cell u_write_acknowledge_sync (
     .clk(read_clk),
diff -ru a/rtl/link_crossing.sv b/rtl/link_crossing.sv
--- a/rtl/link_crossing.sv
+++ b/rtl/link_crossing.sv
@@ -35,6 +35,9 @@
   logic core_up_caught;                      // in the fabric domain, cleared at once by the core reset
   logic core_up;                             // in the fabric domain
   logic fabric_up;                           // in the core domain
+  logic core_up_echo;                        // core_up back in the core domain
+  logic [1:0] echo_filled;                   // core edges since the core reset, up to two
+  logic core_reset_echoed;                   // the fabric half has seen the last core reset
   logic outbound_valid;
   logic outbound_pop;
   logic [32:0] outbound_word;
@@ -82,6 +85,33 @@
 
   assign fabric_reset_seen = !fabric_up;
 
+  // CORE RESET ECHO
+  // A core reset can end before the fabric half has seen it, so the core halves wait
+  // until core_up has fallen and come back on clk_core. The echo counts from the
+  // second edge after the reset, the first that shows a sample taken after it. A
+  // core_up still low from an earlier reset means the fabric half never restarted.
+  // The fabric halves need no such wait, because the fabric reset lasts at least one
+  // fabric cycle after its synchronizer and the core halves take it within three core
+  // edges.
+  sync_cell u_core_up_echo_sync (
+    .clk(clk_core),
+    .rst_n(rst_core_n),
+    .d(core_up),
+    .q(core_up_echo)
+  );
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      echo_filled <= 2'b00;
+      core_reset_echoed <= 1'b0;
+    end else begin
+      echo_filled <= {echo_filled[0], 1'b1};
+      if (echo_filled[1] & !core_up_echo) begin
+        core_reset_echoed <= 1'b1;
+      end
+    end
+  end
+
   // INBOUND
   async_fifo #(
     .WIDTH(33),
@@ -93,12 +123,14 @@
     .write_clk(clk_fabric),
     .write_rst_n(fabric_rst_n),
     .read_up_seen(core_up),
+    .write_reset_echoed(1'b1),
     .write_valid(link_in_valid),
     .write_ready(link_in_ready),
     .write_data({link_in_first, link_in_data}),
     .read_clk(clk_core),
     .read_rst_n(rst_core_n),
     .write_up_seen(fabric_up),
+    .read_reset_echoed(core_reset_echoed),
     .read_valid(in_valid),
     .read_ready(in_ready),
     .read_data({in_first, in_data})
@@ -117,12 +149,14 @@
     .write_clk(clk_core),
     .write_rst_n(rst_core_n),
     .read_up_seen(fabric_up),
+    .write_reset_echoed(core_reset_echoed),
     .write_valid(out_valid),
     .write_ready(out_ready),
     .write_data({out_first, out_data}),
     .read_clk(clk_fabric),
     .read_rst_n(fabric_rst_n),
     .write_up_seen(core_up),
+    .read_reset_echoed(1'b1),
     .read_valid(outbound_valid),
     .read_ready(outbound_pop),
     .read_data(outbound_word)
