--- a/tb/README.rst
+++ b/tb/README.rst
@@ -19,7 +19,9 @@
   all resets, and ``scan_out`` is low.
 - Outbound packets are not interleaved, have the length of their type and zeros in
   unnamed bits, and an offered word is not withdrawn or changed until it is taken.
-- ``link_in_ready`` and ``link_out_valid`` are low while the logic behind them is in reset.
+- ``link_in_ready`` and ``link_out_valid`` are low at every fabric edge of a fabric reset.
+  In a core reset they are low from the third fabric edge that sees ``rst_core_n`` low
+  until the reset ends, because the fabric half sees the reset at the second.
 - Each time tag matches its strobe. The epoch count runs on from one after the core reset,
   with gaps only where the tag queue can be full, and ``STATUS.dropped_tags`` counts the
   gaps. The slot field and tracking valid follow the slot's timeline, and a stopped channel
@@ -237,6 +239,34 @@
        cleared. Without the define the run says that these were not run, because the
        sign-off bench may not reach inside the design.
 
+Release 3.1 part
+----------------
+
+Each side of the link crossing sees the other's reset through a two-stage synchronizer on
+its own clock. Sign-off takes at most twelve runs, so this test follows the resets run,
+after a core reset, and can also be run alone. No slot runs during it.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Plusargs
+     - What it checks
+   * - ``+test=reset_edges``, also at the end of ``+test=resets``
+     - Packets whose last word reaches the parser at core edge ``C`` while ``rst_fabric_n``
+       falls for 60 ns. The bench takes ``C`` from its own timing of the link, the third
+       core edge after the fabric edge that takes the word, and fails if the fall does not
+       land where it was planned or the word is taken at another edge. A fall 4 ns before
+       ``C`` must leave a ``CONFIG_WRITE`` to ``DETECT``, a ``SCHEDULE_WRITE`` and a
+       ``LINK_WRITE`` carried out, and so must a fall 4 ns before ``C - 1``. A fall between
+       the fabric edge that takes the word and edge ``C - 2`` must drop a ``CONFIG_WRITE`` and
+       a ``SCHEDULE_WRITE``. Each register, entry or record is read back after the reset,
+       with ``STATUS.packet_errors`` still zero. Then ``rst_core_n`` falls while ``link_out``
+       holds a reply's header with ``link_out_ready`` low and ``link_in`` is idle. Both
+       ``link_out_valid``, with the same word, and ``link_in_ready`` must still be high at the
+       first and second fabric edges after the fall. The reset lasts ten fabric edges, in
+       which the port check of every run holds both low from the third, and
+       ``link_out_valid`` must stay low for 20 fabric cycles after it.
+
 ``+multipliers=2`` moves the guard minimum and the search bound to the two-multiplier
 build. ``+verbose`` lists every tag and strobe of a run, with each tag's lock lost verdict.
 
--- a/tb/ranging_modem_tb.sv
+++ b/tb/ranging_modem_tb.sv
@@ -442,16 +442,20 @@
     end
 
     // reset behaviour of the link ports
+    // The fabric half sees a core reset at the second fabric edge after rst_core_n falls, so
+    // both ports may keep their state at the first and second edges that see it low.
     if (!rst_core_n) core_reset_edges++;
     else core_reset_edges = 0;
     in_reset = !rst_core_n || !rst_fabric_n;
     if (!rst_fabric_n) last_fabric_reset_cycle = cycle;
     if (reset_done && !rst_fabric_n && link_in_ready !== 1'b0)
       fail("link_in_ready is not low during the fabric reset");
-    if (reset_done && core_reset_edges > 3 && link_in_ready !== 1'b0)
-      fail("link_in_ready is not low three fabric cycles into the core reset");
-    if (reset_done && in_reset && link_out_valid !== 1'b0)
-      fail("link_out_valid is not low during a reset");
+    if (reset_done && !rst_fabric_n && link_out_valid !== 1'b0)
+      fail("link_out_valid is not low during the fabric reset");
+    if (reset_done && rst_fabric_n && core_reset_edges >= 3 && link_in_ready !== 1'b0)
+      fail($sformatf("link_in_ready is not low at fabric edge %0d of the core reset", core_reset_edges));
+    if (reset_done && rst_fabric_n && core_reset_edges >= 3 && link_out_valid !== 1'b0)
+      fail($sformatf("link_out_valid is not low at fabric edge %0d of the core reset", core_reset_edges));
     if (reset_done && !in_reset && (link_out_valid === 1'bx || link_in_ready === 1'bx))
       fail("link valid or ready unknown");
 
@@ -2166,7 +2170,7 @@
       fork
         core_reset(20);
         begin
-          // ready falls within three fabric cycles, stays low in the reset
+          // ready falls at the third fabric edge, stays low in the reset
           wait_cycles(1);
           while (!rst_core_n) @(posedge clk_fabric);
         end
@@ -3935,6 +3939,190 @@
   endtask
 `endif
 
+  // RESETS AT THE LINK CROSSING (release 3.1)
+  // Each side sees the other's reset through a two-stage synchronizer on its own clock. The
+  // parser therefore still takes a word at the first and second core edges after rst_fabric_n
+  // falls and none from the third on, and the link ports keep their state at the first and
+  // second fabric edges after rst_core_n falls.
+  function automatic realtime core_edge_time(longint edge_number);
+    return (real'(edge_number) - 0.5) * core_period;
+  endfunction
+
+  // Same rule as send_timed: the third core edge after the fabric edge at that time
+  function automatic longint parser_arrival(realtime at);
+    return longint'($floor(at / core_period + 0.5)) + 3;
+  endfunction
+
+  // The packet's last word reaches the parser at core edge C, and rst_fabric_n falls so that
+  // C is the given edge (1 to 3) after the fall, then rises 60 ns later. For the first and
+  // second edges the fall comes 4 ns before edge C or C - 1. For the third it comes halfway
+  // between the fabric edge that takes the last word and edge C - 2, and the header's gap is
+  // chosen to leave at least 2 ns there.
+  task automatic fabric_reset_at_word(logic [31:0] packet [$], int edge_after, output longint last_take);
+    link_word_t words [$];
+    longint takes [$];
+    longint taken;
+    realtime word_time;
+    realtime fall;
+    int gap;
+
+    wait_sent();
+    wait_cycles(30);
+    @(posedge clk_fabric);
+    #1;
+
+    // send_timed starts from the next fabric edge
+    gap = 3;
+    if (edge_after == 3)
+      while (gap < 12) begin
+        word_time = fabric_edge_time + real'(gap + packet.size() + 1) * 20.0;
+        if (core_edge_time(parser_arrival(word_time) - 2) - word_time >= 2.0) break;
+        gap++;
+      end
+    foreach (packet[k]) words.push_back(word(k == 0, packet[k], (k == 0) ? gap : 0));
+    taken = inbound_words_taken;
+    send_timed(words, takes);
+    last_take = takes[$];
+    word_time = fabric_edge_time + real'(gap + packet.size()) * 20.0;
+    if (edge_after == 3) fall = (word_time + core_edge_time(last_take - 2)) / 2.0;
+    else fall = core_edge_time(last_take - edge_after + 1) - 4.0;
+    if (fall <= $realtime) begin
+      fail($sformatf("bench: fabric reset at %0.2f ns planned too late", fall));
+      return;
+    end
+    #(fall - $realtime);
+
+    // the fall must come after link_in took the last word and between core edges
+    // C - edge_after and C - edge_after + 1
+    if (cycle != last_take - edge_after || inbound_words_taken != taken + packet.size())
+      fail($sformatf("bench: fabric reset falls after core edge %0d with %0d of %0d words taken, planned after edge %0d with all taken",
+                     cycle, inbound_words_taken - taken, packet.size(), last_take - edge_after));
+    note($sformatf("header %h: rst_fabric_n falls %0.2f ns before core edge %0d, and the last word reaches the parser at edge %0d",
+                   packet[0], core_edge_time(cycle + 1) - $realtime, cycle + 1, last_take));
+    rst_fabric_n = 1'b0;
+    #60;
+    rst_fabric_n = 1'b1;
+    check_timed(takes);
+    wait_link_ready();
+  endtask
+
+  task automatic check_after_fabric_reset(string case_name, longint take);
+    logic [31:0] status;
+    read_status(status);
+    if (status[23:16] != 0)
+      fail($sformatf("%s (edge C %0d): STATUS.packet_errors %0d after the fabric reset, expected 0",
+                     case_name, take, status[23:16]));
+  endtask
+
+  task automatic check_detect(string case_name, longint take, logic [31:0] expected);
+    logic [31:0] value;
+    config_read(DETECT, value);
+    if (value !== expected)
+      fail($sformatf("%s (edge C %0d): DETECT reads %h after the fabric reset, expected %h",
+                     case_name, take, value, expected));
+    shadow_config[DETECT] = expected;
+    check_after_fabric_reset(case_name, take);
+  endtask
+
+  task automatic test_reset_edges();
+    logic [31:0] status;
+    logic [31:0] entry;
+    logic [31:0] words [$];
+    logic [32:0] offered;
+    record_t record;
+    record_t readback;
+    longint take;
+    bit valid;
+
+    // reset values, read once the link has been quiet long enough for the exact latency check
+    wait_cycles(700);
+    check_registers();
+    read_status(status);
+    if (status != 0) fail($sformatf("STATUS %h before the first fabric reset", status));
+
+    // CONFIG_WRITE whose payload reaches the parser at the first core edge after the fall
+    fabric_reset_at_word({header(CONFIG_WRITE, DETECT), 32'h0000_0016}, 1, take);
+    check_detect("CONFIG_WRITE, payload at the first core edge after the fabric reset", take, 32'h0000_0016);
+
+    // SCHEDULE_WRITE and LINK_WRITE whose last word reaches the parser there
+    entry = schedule_entry(12, guard_min + 300, 2);
+    fabric_reset_at_word({header(SCHEDULE_WRITE, 8'd9), entry}, 1, take);
+    read_entry(SCHEDULE_READ, 8'd9, valid, words);
+    if (!valid || words.size() != 1 || words[0] != entry)
+      fail($sformatf("SCHEDULE_WRITE, entry at the first core edge after the fabric reset (edge C %0d): slot 9 reads valid %0d %h, expected valid 1 %h",
+                     take, valid, (words.size() > 0) ? words[0] : 32'h0, entry));
+    shadow_schedule[9] = entry;
+    schedule_valid[9] = 1'b1;
+    check_after_fabric_reset("SCHEDULE_WRITE, entry at the first core edge", take);
+
+    record = random_record();
+    words = {header(LINK_WRITE, 8'd12)};
+    for (int k = 0; k < 4; k++) begin
+      words.push_back(record[k][31:0]);
+      words.push_back(record[k][63:32]);
+    end
+    fabric_reset_at_word(words, 1, take);
+    shadow_link[12] = record;
+    link_valid[12] = 1'b1;
+    read_link(12, valid, readback);
+    if (!valid || readback != record)
+      fail($sformatf("LINK_WRITE, last word at the first core edge after the fabric reset (edge C %0d): link 12 reads valid %0d, expected valid 1 with the record written",
+                     take, valid));
+    check_after_fabric_reset("LINK_WRITE, last word at the first core edge", take);
+
+    // the parser still takes a word at the second core edge after the fall
+    fabric_reset_at_word({header(CONFIG_WRITE, DETECT), 32'h0000_002C}, 2, take);
+    check_detect("CONFIG_WRITE, payload at the second core edge after the fabric reset", take, 32'h0000_002C);
+
+    // and none from the third: the open packet is dropped without an error
+    fabric_reset_at_word({header(CONFIG_WRITE, DETECT), 32'h0000_003A}, 3, take);
+    check_detect("CONFIG_WRITE, payload at the third core edge after the fabric reset", take, 32'h0000_002C);
+    fabric_reset_at_word({header(SCHEDULE_WRITE, 8'd10), entry}, 3, take);
+    read_entry(SCHEDULE_READ, 8'd10, valid, words);
+    if (valid)
+      fail($sformatf("SCHEDULE_WRITE, entry at the third core edge after the fabric reset (edge C %0d): slot 10 reads valid",
+                     take));
+    check_after_fabric_reset("SCHEDULE_WRITE, entry at the third core edge", take);
+    check_registers();
+
+    // A reply's header is held on link_out and link_in is idle when rst_core_n falls. Both
+    // ports keep their state at the first and second fabric edges after the fall, and the
+    // port check of every run holds them low from the third. Nothing is sent after the reset,
+    // so link_out_valid stays low.
+    ready_mode = 2;
+    send_words({header(CONFIG_READ, LOOP)});
+    wait_sent();
+    while (link_out_valid !== 1'b1 && cycle < inbound_take_cycle + 200) @(posedge clk_fabric);
+    wait_cycles(20);
+    @(negedge clk_fabric);
+    offered = {link_out_first, link_out_data};
+    if (link_out_valid !== 1'b1 || link_in_ready !== 1'b1)
+      fail($sformatf("bench: link_out_valid %b, link_in_ready %b before the core reset, expected both high",
+                     link_out_valid, link_in_ready));
+    rst_core_n = 1'b0;
+    for (int k = 1; k <= 10; k++) begin
+      @(posedge clk_fabric);
+      if (k <= 2 && (link_out_valid !== 1'b1 || {link_out_first, link_out_data} !== offered))
+        fail($sformatf("core reset: link_out %b %h at fabric edge %0d after the fall, expected the offered word %h until the third",
+                       link_out_valid, link_out_data, k, offered[31:0]));
+      if (k <= 2 && link_in_ready !== 1'b1)
+        fail($sformatf("core reset: link_in_ready %b at fabric edge %0d after the fall, expected high until the third",
+                       link_in_ready, k));
+    end
+    @(negedge clk_fabric);
+    rst_core_n = 1'b1;
+    clear_shadow();
+    ready_mode = 0;
+    repeat (20) begin
+      @(posedge clk_fabric);
+      if (link_out_valid !== 1'b0) fail("core reset: link_out_valid high after the reset with nothing sent");
+    end
+    wait_link_ready();
+    check_registers();
+    check_schedule(9);
+    check_link(12);
+  endtask
+
   // MAIN
   longint watchdog_limit;
 
@@ -3970,13 +4158,18 @@
       "phase_jump": test_phase_jump();
       "tag_loss": test_tag_loss();
       "threshold_zero": test_threshold_zero();
-      "strobe_width", "status_clear": ;
+      "strobe_width", "status_clear", "reset_edges": ;
       default: fail({"unknown test ", test_name});
     endcase
     // release 1.3 parts, alone or after the epoch and packets runs
     if (test_name == "epoch" || test_name == "packets") next_part();
     if (test_name == "epoch" || test_name == "strobe_width") test_strobe_width();
     if (test_name == "packets" || test_name == "status_clear") test_status_clear();
+
+    // release 3.1 part, alone or after the resets run
+    if (test_name == "resets") next_part();
+    if (test_name == "resets" || test_name == "reset_edges") test_reset_edges();
+
     check_lock_lost();
     wait_cycles(200);
     if (read_packets.size() != 0) fail($sformatf("%0d unexpected READ_DATA packets", read_packets.size()));
