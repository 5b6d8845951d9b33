--- a/tb/recovery_engine_tb.sv
+++ b/tb/recovery_engine_tb.sv
@@ -770,6 +770,28 @@
       if (reason == "") survivors.push_back(outcome[k]);
       else if (first_reason == "") first_reason = reason;
     end
+
+    // A header-lane event missing while the event queue had room fails once. The copies that skip
+    // it are kept, so that the events after it are still checked word by word.
+    if (survivors.size() == 0 && event_data[63:60] >= EVENT_BA_ACC_RECEIVED) begin
+      string missing;
+      missing = "";
+      foreach (outcome[k]) begin
+        recovery_model twin;
+        if (outcome[k].expected_header_event.size() == 0) continue;
+        twin = outcome[k].copy();
+        forever begin
+          if (missing == "" && twin.expected_header_event.size() > 0)
+            missing = event_text(twin.expected_header_event[0].word);
+          reason = twin.observe_event(event_data, tick_estimate(cycle), cycle, 1'b1);
+          if (reason != "SKIP") break;
+        end
+        if (reason == "") survivors.push_back(twin);
+      end
+      if (survivors.size() > 0)
+        fail($sformatf("header-lane event lost while the event queue had room: %s, then seen %s", missing,
+                       event_text(event_data)));
+    end
     keep_outcomes(survivors, "event", $sformatf("seen %s; expected %s", event_text(event_data), first_reason));
     if (trace) $display("trace %0d event %s", cycle, event_text(event_data));
     event_seen_cycle.push_back(cycle);
@@ -1937,6 +1959,7 @@
       if (outcome[k].expected_action.size() != 0 || outcome[k].expected_header_event.size() != 0)
         fail("actions or events still expected after the queues drained");
     run_duplicate_floods();
+    run_staging_pairs();
     read_counters();
   endtask
 
@@ -3165,6 +3188,80 @@
   endtask
 
   // ==========================================================================
+  // Both lanes into the event staging
+  // ==========================================================================
+
+  // With the event port taking a word every cycle, pairs of duplicates meet the reservations of
+  // QEXPIRE and of scans that report idle exchanges. The event queue never fills, so no
+  // header-lane event may be lost.
+  task automatic run_staging_pairs();
+    bit [15:0] dup_id;
+    bit [15:0] aborted[30];
+    bit [15:0] count;
+    bit [31:0] value;
+    longint    start;
+    int        sent;
+    int        gap;
+    int        guard;
+
+    // A fresh qualifier table, after the counter reads before the reset are judged
+    wait_cycles(64);
+    pulse_core_reset(3);
+    wait_ready();
+    configure_timeouts(1024, 255, 1);
+    register_write(REG_CONTROL, 32'd1);
+
+    // One exchange whose later frames all fall below its base
+    dup_id = 16'h9A05;
+    send_command(OPCODE_OPEN, 2'd2, dup_id);
+    send_header(make_header(2'd2, dup_id, 8'h01, 8'h01, 16'h8000));
+
+    // Quiet exchanges for the idle reports, then 30 aborts that commit in one stretch of the sweep
+    for (int index = 8; index < 298; index++) send_command(OPCODE_OPEN, 2'(index), fresh_id(index));
+    start = cycle;
+    for (int n = 0; n < 30; n++) begin
+      aborted[n] = fresh_id(300 + n);
+      send_command(OPCODE_OPEN, 2'(n), aborted[n]);
+      send_command(OPCODE_ABORT, 2'(n), aborted[n]);
+    end
+
+    // Back-to-back duplicates, a pair in about five cycles, until every entry has expired
+    count = 16'h8000;
+    sent  = 0;
+    gap   = 0;
+    guard = 0;
+    while (count_kind(EVENT_RECOVERY_DONE, start) < 30 && guard < 9000) begin
+      if (gap > 0) begin
+        step();
+        gap--;
+        guard++;
+        continue;
+      end
+      for (int k = 0; k < 2; k++) begin
+        count--;
+        send_header(make_header(2'd2, dup_id, 8'h01, 8'h01, count));
+        sent++;
+      end
+      gap   = 1 + random_below(5);
+      guard = guard + 2;
+    end
+    settle();
+
+    // Every event on the port, and none counted lost
+    expect_header_events_seen("duplicate pairs beside QEXPIRE and scans");
+    if (count_kind(EVENT_ABORT_COMMITTED, start) != 30 || count_kind(EVENT_RECOVERY_DONE, start) != 30)
+      fail($sformatf("%0d ABORT_COMMITTED and %0d RECOVERY_DONE seen for 30 aborts", count_kind(EVENT_ABORT_COMMITTED, start),
+                     count_kind(EVENT_RECOVERY_DONE, start)));
+    if (count_events(EVENT_DUPLICATE_FRAME, dup_id, start) != sent)
+      fail($sformatf("%0d DUPLICATE_FRAME of %04h seen for %0d duplicates sent", count_events(EVENT_DUPLICATE_FRAME, dup_id, start),
+                     dup_id, sent));
+    register_read(REG_EVENTS_LOST, value);
+    if (value != 0) fail($sformatf("EVENTS_LOST reads %0d with the event port taking a word every cycle, expected 0", value));
+    $display("staging pairs: %0d duplicates in pairs over %0d cycles, %0d EXCHANGE_IDLE, %0d RECOVERY_DONE, EVENTS_LOST %0d",
+             sent, cycle - start, count_kind(EVENT_EXCHANGE_IDLE, start), count_kind(EVENT_RECOVERY_DONE, start), value);
+  endtask
+
+  // ==========================================================================
   // Directed cases
   // ==========================================================================
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,6 +22,11 @@
 or entry. A command takes effect at the exact cycle that the bank rule gives,
 and ``cmd_ready`` must return in that cycle or the next.
 
+A header-lane event may be missing only if 124 or more events were taken from
+the event port from its push on, because the event queue was then nearly full.
+Any other missing header-lane event is reported as lost while the event queue
+had room, and the check goes on with the copies of the model that skip it.
+
 The checks made in every run are listed below.
 
 =========================  ==================================================================
@@ -76,7 +81,11 @@
 ``test=timeouts``       E_D_TOV and R_A_TOV of a few ticks of 1,024 cycles, each expiry inside
                         its window, a gap kept alive by frames inside E_D_TOV
 ``test=queues``         both output ports stalled until the queues fill, scanner and header-lane
-                        events together, lost events against EVENTS_LOST, commands accepted
+                        events together, lost events against EVENTS_LOST, commands accepted.
+                        Then, with the event port taking a word every cycle, 30 qualifier entries
+                        that expire in one tick and scans that report 290 idle exchanges, while
+                        duplicates of one exchange come in back-to-back pairs, about one pair in
+                        five cycles. Every event must arrive and EVENTS_LOST must read 0
 ``test=recovery``       ABTS, BA_ACC, REC and LS_ACC on the reserved ID, expiry after R_A_TOV,
                         reuse of the entry, a late reply, a moved ELS_ID_BASE, then all 32
                         entries on four ports (entry e on port popcount(e) mod 4), BA_ACC and
@@ -288,6 +297,11 @@
   derivative (``recovery_engine_w128``) checks both orders.
 - Among several expired or REC_DUE entries, the entry that QEXPIRE or QSEND
   picks first is not checked to be the lowest.
+- The model does not know when the second lane may reserve a staging entry. A
+  design that holds SCAN or QEXPIRE off longer than needed is caught only by the
+  abort commit deadline and the qualifier expiry window, and one that reserves
+  too freely only when a header-lane event is then lost while the event queue
+  has room.
 - The latest time of an E_D_TOV or R_A_TOV expiry of an exchange is checked
   in the timeouts run only. The abort commit deadline, the REC deadline and
   the qualifier expiry window are checked in every run.
