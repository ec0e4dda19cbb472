--- a/tb/README.rst
+++ b/tb/README.rst
@@ -49,7 +49,9 @@
   400 cycles. Each run prints how many replies were checked and how many to the exact
   edge, and fails if replies came but none could be checked exactly.
 - No read reply or search result arrives that was not asked for, every read request that
-  no reset cut is answered, and ``link_out_valid`` is low at the end.
+  no reset cut is answered, and ``link_out_valid`` is low at the end. A request taken at the
+  first or second fabric edge after ``rst_core_n`` falls counts as cut, also when the reset
+  has already ended.
 
 Lock lost (release 1.1)
 -----------------------
@@ -267,6 +269,38 @@
        which the port check of every run holds both low from the third, and
        ``link_out_valid`` must stay low for 20 fabric cycles after it.
 
+Release 3.2 part
+----------------
+
+After a core reset the core halves of the link FIFOs wait until the fabric half has seen it.
+This test follows the ``reset_edges`` test in the resets run and can also be run alone. No
+slot runs, ``link_out_ready`` is high, and each reset ends between two fabric edges, so the
+port check of every run does not see it. ``T`` is the fall of ``rst_core_n``, and ``F1``,
+``F2`` and ``F3`` are the fabric edges after it. The bench places each reset from its own
+clock edges (the first fabric edge comes at 13.31 ns, the first core edge at 3.76 ns),
+prints the times of ``T``, the fabric edges and the first three core edges after the rise,
+and fails if they are not where they were planned.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Plusargs
+     - What it checks
+   * - ``+test=short_resets``, also at the end of ``+test=resets``
+     - Case A: ``rst_core_n`` falls 16.7 ns before ``F1`` for 8.0 ns, and the core leaves
+       reset before ``F2``. ``link_in_ready`` must be high at ``F1`` and ``F2`` and low at
+       ``F3``. A ``CONFIG_WRITE`` header to ``DETECT`` taken at ``F2`` is discarded with the
+       FIFO's words, and the parser drops its payload, taken once ``link_in_ready`` is high
+       again, so ``DETECT`` and ``STATUS`` read zero. After a second such reset, read
+       requests taken at ``F1`` and ``F2`` must get no reply. Case B: ``rst_core_n`` falls
+       17.9 ns before ``F1`` for 1.3 ns, with core edges at ``T`` + 5.0, 12.5 and 20.0 ns
+       (within 0.03 ns), and ``epoch_strobe`` is high in the first cycle after the core
+       reset. Exactly one ``TIME_TAG`` must follow, ``90040001`` with three zero words.
+       Case C: ``rst_fabric_n`` falls 0.6 ns before a fabric edge for 0.5 ns. Both link ports
+       must be low during the pulse and ``link_in_ready`` at the next two fabric edges. The
+       registers and a schedule entry are kept, a ``CONFIG_WRITE`` offered from the first
+       edge is carried out, and ``STATUS`` reads zero.
+
 ``+multipliers=2`` moves the guard minimum and the search bound to the two-multiplier
 build. ``+verbose`` lists every tag and strobe of a run, with each tag's lock lost verdict.
 
--- a/tb/ranging_modem_tb.sv
+++ b/tb/ranging_modem_tb.sv
@@ -368,6 +368,14 @@
     fabric_reset_cycle = cycle;
   end
 
+  // A word taken at the first or second fabric edge after rst_core_n falls is discarded with
+  // the FIFO's words even when the reset has ended by then, as a core reset shorter than a
+  // fabric cycle can. Such a word counts as taken in the reset. In test mode the fabric half
+  // follows its own reset alone, so the rule is left out there.
+  longint core_fall_edge = -100;         // fabric edges before the last fall of rst_core_n
+
+  always @(negedge rst_core_n) core_fall_edge = fabric_cycle;
+
   function automatic void dispatch(packet_t packet);
     out_sequence++;
     packet.order = out_sequence;
@@ -438,7 +446,8 @@
       inbound_taken = 1'b1;
       inbound_words_taken++;
       inbound_take_cycle = cycle;
-      note_inbound_word(link_in_first, link_in_data, !rst_core_n || !rst_fabric_n);
+      note_inbound_word(link_in_first, link_in_data,
+                        !rst_core_n || !rst_fabric_n || (!test_mode && fabric_cycle <= core_fall_edge + 2));
     end
 
     // reset behaviour of the link ports
@@ -4123,6 +4132,269 @@
     check_link(12);
   endtask
 
+  // SHORT RESETS (release 3.2)
+  // Each reset here ends between two fabric edges, so no fabric edge sees its pin low and the
+  // port check of every run does not apply. The part checks the ports itself. All times come
+  // from the bench's clocks: core edge k at k - 1/2 core periods, and fabric edges 20 ns
+  // apart from the last one seen. The first fabric edge comes at 13.31 ns, one half period
+  // after the clock's start, so the edges of the two clocks meet on a grid of 0.16 ns.
+  realtime short_fall;                   // T
+  realtime short_fabric [3];             // F1, F2 and F3
+  realtime short_core [3];               // first three core edges after the rise
+  logic short_ready [3];                 // link_in_ready at F1, F2 and F3
+  logic short_strobe [3];                // epoch_strobe at those core edges
+
+  function automatic longint core_edge_before(realtime at);
+    return longint'($floor(at / core_period + 0.5));
+  endfunction
+
+  // First fabric edge from the given time on whose last core edge lies the given time before
+  // it. Every phase on the grid comes once in 47 fabric cycles.
+  function automatic realtime fabric_edge_at_phase(realtime earliest, realtime phase);
+    realtime candidate;
+    candidate = fabric_edge_time + 20.0 * $ceil((earliest - fabric_edge_time) / 20.0);
+    repeat (60) begin
+      realtime since;
+      since = candidate - core_edge_time(core_edge_before(candidate));
+      if (since > phase - 0.01 && since < phase + 0.01) return candidate;
+      candidate += 20.0;
+    end
+    return -1.0;
+  endfunction
+
+  // rst_core_n falls the given lead before fabric edge F1 and rises the given length later.
+  // The words go to link_in from F1 on, each after its gap.
+  task automatic pulse_core_reset(string case_name, realtime first_edge, realtime lead, realtime length,
+                                  link_word_t words [$], output bit placed);
+    placed = 1'b0;
+    if (first_edge < 0.0 || first_edge - 19.0 <= $realtime) begin
+      fail($sformatf("bench: %s: no fabric edge found for the core reset", case_name));
+      return;
+    end
+    #(first_edge - 19.0 - $realtime);
+    foreach (words[k]) inbound.push_back(words[k]);
+    fork
+      begin
+        #(first_edge - lead - $realtime);
+        rst_core_n = 1'b0;
+        short_fall = $realtime;
+        #(length);
+        rst_core_n = 1'b1;
+      end
+      for (int k = 0; k < 3; k++) begin
+        @(posedge clk_fabric);
+        short_fabric[k] = $realtime;
+        short_ready[k] = link_in_ready;
+      end
+      begin
+        @(posedge rst_core_n);
+        for (int k = 0; k < 3; k++) begin
+          @(posedge clk_core);
+          short_core[k] = $realtime;
+          short_strobe[k] = epoch_strobe;
+        end
+      end
+    join
+    clear_shadow();
+    note($sformatf("%s: rst_core_n falls at T = %0.3f ns and rises at T+%0.3f, clk_fabric edges F1 T+%0.3f, F2 T+%0.3f, F3 T+%0.3f, clk_core edges after the rise T+%0.3f, T+%0.3f, T+%0.3f",
+                   case_name, short_fall, length, short_fabric[0] - short_fall, short_fabric[1] - short_fall,
+                   short_fabric[2] - short_fall, short_core[0] - short_fall, short_core[1] - short_fall,
+                   short_core[2] - short_fall));
+    placed = short_fabric[0] - short_fall < lead + 0.001 && short_fabric[0] - short_fall > lead - 0.001;
+    if (!placed)
+      fail($sformatf("bench: %s: F1 %0.3f ns after the fall, planned %0.3f", case_name,
+                     short_fabric[0] - short_fall, lead));
+  endtask
+
+  // link_in_ready stays high at the first two fabric edges after the fall, while the fabric
+  // half works as before, and is low at the third
+  function automatic void check_short_ready(string case_name);
+    if (short_ready[0] !== 1'b1 || short_ready[1] !== 1'b1)
+      fail($sformatf("%s: link_in_ready %b at F1 and %b at F2, expected high until the fabric half sees the core reset",
+                     case_name, short_ready[0], short_ready[1]));
+    if (short_ready[2] !== 1'b0)
+      fail($sformatf("%s: link_in_ready %b at F3, expected low from the third fabric edge of the core reset",
+                     case_name, short_ready[2]));
+  endfunction
+
+  // Case A: rst_core_n falls 16.7 ns before F1 for 8.0 ns, and the core leaves reset before
+  // F2. A CONFIG_WRITE header taken at F2 goes with the FIFO's words, and its payload, taken
+  // once link_in_ready is back, has no open packet, so the parser drops it without an error.
+  // Then read requests taken at F1 and F2 after the same reset must get no reply. F1 follows
+  // a core edge by 1.07 ns, which puts the next core edge 0.11 ns after the rise, the
+  // earliest release of the core on the grid.
+  task automatic short_reset_inbound();
+    logic [31:0] value;
+    logic [31:0] status;
+    realtime first_edge;
+    bit placed;
+    string case_name;
+
+    case_name = "short core reset, case A";
+    ready_mode = 0;
+    wait_sent();
+    wait_cycles(50);
+    first_edge = fabric_edge_at_phase($realtime + 40.0, 1.07);
+    pulse_core_reset(case_name, first_edge, 16.7, 8.0,
+                     {word(1'b1, header(CONFIG_WRITE, DETECT), 1), word(1'b0, 32'h0000_0110, 0)}, placed);
+    if (!placed) return;
+    if (short_core[1] >= short_fabric[1])
+      fail($sformatf("bench: %s: the core leaves reset at T+%0.3f, not before F2", case_name,
+                     short_core[1] - short_fall));
+    check_short_ready(case_name);
+    wait_sent();
+    wait_link_ready();
+    wait_cycles(100);
+    config_read(DETECT, value);
+    if (value !== 32'h0000_0000)
+      fail($sformatf("%s: DETECT reads %h after the core reset, expected 00000000 with the CONFIG_WRITE header taken at F2 discarded",
+                     case_name, value));
+    read_status(status);
+    if (status !== 32'h0000_0000)
+      fail($sformatf("%s: STATUS %h after the core reset, expected 00000000 with no packet error", case_name, status));
+
+    // read requests at F1 and F2
+    case_name = "short core reset, case A with reads";
+    wait_cycles(50);
+    first_edge = fabric_edge_at_phase($realtime + 40.0, 1.07);
+    pulse_core_reset(case_name, first_edge, 16.7, 8.0,
+                     {word(1'b1, header(CONFIG_READ, LOOP), 0), word(1'b1, header(CONFIG_READ, CONTROL), 0)}, placed);
+    if (!placed) return;
+    check_short_ready(case_name);
+    wait_sent();
+    wait_link_ready();
+    wait_cycles(200);
+    if (read_packets.size() != 0) begin
+      fail($sformatf("%s: READ_DATA %h answers a read request that link_in took at F1 or F2", case_name,
+                     read_packets[0].words[0]));
+      read_packets.delete();
+    end
+    read_status(status);
+    if (status !== 32'h0000_0000)
+      fail($sformatf("%s: STATUS %h after the core reset, expected 00000000", case_name, status));
+  endtask
+
+  // Case B: rst_core_n falls 17.9 ns before F1 for 1.3 ns, with core edges at T+5.0, T+12.5
+  // and T+20.0, and epoch_strobe is high in the cycle that starts at the second of them, the
+  // first cycle after the core reset. That pulse must give one whole tag with count 1.
+  task automatic short_reset_outbound();
+    logic [31:0] expected [4];
+    realtime first_edge;
+    realtime planned [5];
+    longint first_core;
+    bit placed;
+    string case_name;
+    link_word_t no_words [$];
+
+    case_name = "short core reset, case B";
+    ready_mode = 0;
+    wait_sent();
+    wait_cycles(50);
+
+    // F1 follows the first core edge after the rise by 12.91 ns, the nearest grid point to
+    // 12.9 ns, so the core edges come within 0.03 ns of their planned times
+    first_edge = fabric_edge_at_phase($realtime + 60.0, 12.91 - core_period);
+    first_core = core_edge_before(first_edge) - 1;
+    plan_pulse(first_core + 2, 1);
+    tags.delete();
+    tag_packets.delete();
+    pulse_core_reset(case_name, first_edge, 17.9, 1.3, no_words, placed);
+    if (!placed) return;
+    planned = '{17.9, 37.9, 5.0, 12.5, 20.0};
+    foreach (planned[k]) begin
+      realtime measured;
+      measured = ((k < 2) ? short_fabric[k] : short_core[k - 2]) - short_fall;
+      if (measured > planned[k] + 0.05 || measured < planned[k] - 0.05)
+        fail($sformatf("bench: %s: edge at T+%0.3f ns, planned at T+%0.1f", case_name, measured, planned[k]));
+    end
+    if (short_strobe[0] !== 1'b0 || short_strobe[1] !== 1'b0 || short_strobe[2] !== 1'b1)
+      fail($sformatf("bench: %s: epoch_strobe %b%b%b at the core edges after the rise, planned high at the third alone",
+                     case_name, short_strobe[0], short_strobe[1], short_strobe[2]));
+    wait_cycles(200);
+    expected = '{32'h9004_0001, 32'h0, 32'h0, 32'h0};
+    if (tags.size() != 1)
+      fail($sformatf("%s: %0d TIME_TAG packets after the core reset, expected one", case_name, tags.size()));
+    else if (tags[0].words != expected)
+      fail($sformatf("%s: TIME_TAG %h %h %h %h after the core reset, expected %h %h %h %h", case_name,
+                     tags[0].words[0], tags[0].words[1], tags[0].words[2], tags[0].words[3], expected[0],
+                     expected[1], expected[2], expected[3]));
+    else
+      note($sformatf("%s: TIME_TAG %h %h %h %h offered on link_out at T+%0.1f ns", case_name, tags[0].words[0],
+                     tags[0].words[1], tags[0].words[2], tags[0].words[3], tag_packets[0].appear_time - short_fall));
+  endtask
+
+  // Case C: rst_fabric_n falls 0.6 ns before a fabric edge for 0.5 ns. The fabric half leaves
+  // reset at the second edge after the rise, so no word is taken at the first two. The
+  // registers and tables are kept, and a CONFIG_WRITE offered from the first edge is taken
+  // once link_in_ready is back and carried out.
+  task automatic short_reset_fabric();
+    logic [31:0] entry;
+    logic [31:0] status;
+    logic ready_in_reset;
+    logic valid_in_reset;
+    realtime first_edge;
+    realtime fall;
+    logic ready [2];
+    realtime edges [2];
+    string case_name;
+
+    case_name = "short fabric reset, case C";
+    config_write(DETECT, 32'h0000_005A);
+    entry = schedule_entry(21, guard_min + 200, 1);
+    schedule_write(5, entry);
+    wait_sent();
+    wait_cycles(50);
+    first_edge = fabric_edge_time + 60.0;
+    #(first_edge - 19.0 - $realtime);
+    config_write(LOOP, 32'h0000_2468);
+    fork
+      begin
+        #(first_edge - 0.6 - $realtime);
+        rst_fabric_n = 1'b0;
+        fall = $realtime;
+        #0.25;
+        ready_in_reset = link_in_ready;
+        valid_in_reset = link_out_valid;
+        #0.25;
+        rst_fabric_n = 1'b1;
+      end
+      for (int k = 0; k < 2; k++) begin
+        @(posedge clk_fabric);
+        edges[k] = $realtime;
+        ready[k] = link_in_ready;
+      end
+    join
+    note($sformatf("%s: rst_fabric_n falls at %0.3f ns and rises 0.500 ns later, clk_fabric edges after it at +%0.3f and +%0.3f",
+                   case_name, fall, edges[0] - fall, edges[1] - fall));
+    if (ready_in_reset !== 1'b0 || valid_in_reset !== 1'b0)
+      fail($sformatf("%s: link_in_ready %b and link_out_valid %b during the fabric reset, expected both low",
+                     case_name, ready_in_reset, valid_in_reset));
+    if (ready[0] !== 1'b0 || ready[1] !== 1'b0)
+      fail($sformatf("%s: link_in_ready %b and %b at the first and second fabric edges after the rise, expected low",
+                     case_name, ready[0], ready[1]));
+    wait_sent();
+    wait_link_ready();
+    check_registers();
+    check_schedule(5);
+    read_status(status);
+    if (status !== 32'h0000_0000)
+      fail($sformatf("%s: STATUS %h after the fabric reset, expected 00000000", case_name, status));
+  endtask
+
+  task automatic test_short_resets();
+    if (core_period != 7.52) begin
+      fail($sformatf("bench: the short resets are placed for a core period of 7.52 ns, not %0.3f", core_period));
+      return;
+    end
+    // reset values, read once the link has been quiet long enough for the exact latency check
+    wait_cycles(700);
+    check_registers();
+
+    short_reset_inbound();
+    short_reset_outbound();
+    short_reset_fabric();
+  endtask
+
   // MAIN
   longint watchdog_limit;
 
@@ -4158,7 +4430,7 @@
       "phase_jump": test_phase_jump();
       "tag_loss": test_tag_loss();
       "threshold_zero": test_threshold_zero();
-      "strobe_width", "status_clear", "reset_edges": ;
+      "strobe_width", "status_clear", "reset_edges", "short_resets": ;
       default: fail({"unknown test ", test_name});
     endcase
     // release 1.3 parts, alone or after the epoch and packets runs
@@ -4166,9 +4438,10 @@
     if (test_name == "epoch" || test_name == "strobe_width") test_strobe_width();
     if (test_name == "packets" || test_name == "status_clear") test_status_clear();
 
-    // release 3.1 part, alone or after the resets run
+    // release 3.1 and 3.2 parts, alone or after the resets run
     if (test_name == "resets") next_part();
     if (test_name == "resets" || test_name == "reset_edges") test_reset_edges();
+    if (test_name == "resets" || test_name == "short_resets") test_short_resets();
 
     check_lock_lost();
     wait_cycles(200);
