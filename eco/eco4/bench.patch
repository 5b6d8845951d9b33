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
@@ -1937,6 +1959,8 @@
       if (outcome[k].expected_action.size() != 0 || outcome[k].expected_header_event.size() != 0)
         fail("actions or events still expected after the queues drained");
     run_duplicate_floods();
+    run_staging_pairs();
+    run_rejects_at_expiry();
     read_counters();
   endtask
 
@@ -3165,6 +3189,295 @@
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
+  // Replies at the expiry of two entries
+  // ==========================================================================
+
+  // Newest action of a type on a local ID taken from a cycle on, 0 while none
+  function automatic bit [255:0] action_since(bit [3:0] kind, bit [15:0] local_id, longint from);
+    bit [255:0] word;
+    word = '0;
+    foreach (action_seen_word[i])
+      if (action_seen_cycle[i] >= from && action_seen_word[i][255:252] == kind &&
+          action_seen_word[i][244:229] == local_id)
+        word = action_seen_word[i];
+    return word;
+  endfunction
+
+  task automatic await_event_since(bit [3:0] kind, bit [15:0] local_id, longint from);
+    int guard;
+    guard = 0;
+    while (count_events(kind, local_id, from) == 0 && guard < 6000) begin
+      step();
+      guard++;
+    end
+    if (count_events(kind, local_id, from) == 0)
+      fail($sformatf("no event of type %0d on %04h within 6000 cycles", kind, local_id));
+  endtask
+
+  // A header's event carries the tick of the header's S4, so the first report of a new tick comes
+  // from a header taken four cycles before the tick began. Reports every 16 cycles bracket an edge,
+  // and reports in every cycle across the same span of a later tick find it exactly. Every tick
+  // after the last TICK_CYCLES write lasts 1,024 cycles, so the edge repeats.
+  task automatic find_tick_edge(output longint edge_cycle, output bit [7:0] edge_tick);
+    bit [15:0] probe_id;
+    longint    coarse[$];
+    longint    low;
+    longint    high;
+    int        earlier;
+    int        later;
+    int        old_tick;
+
+    probe_id = fresh_id(4 * 10 + 2);
+    send_command(OPCODE_OPEN, 2'd1, probe_id);
+    send_header(make_header(2'd1, probe_id, 8'h01, 8'h11, 16'h0400));
+
+    // Bracket from reports every 16 cycles
+    for (int k = 0; k < 66; k++) begin
+      coarse.push_back(cycle + 1);
+      send_expect(make_header(2'd1, probe_id, 8'h01, 8'h11, 16'(16'h0300 + k)), DROP, DUPLICATE);
+      wait_cycles(15);
+    end
+    settle();
+    low  = -1;
+    high = -1;
+    for (int k = 1; k < 66 && low < 0; k++) begin
+      earlier = event_tick(EVENT_DUPLICATE_FRAME, probe_id, 16'(16'h0300 + k - 1));
+      later   = event_tick(EVENT_DUPLICATE_FRAME, probe_id, 16'(16'h0300 + k));
+      if (earlier >= 0 && later >= 0 && earlier != later) begin
+        low  = coarse[k - 1] + 4;
+        high = coarse[k] + 4;
+      end
+    end
+    edge_cycle = -1;
+    edge_tick  = '0;
+    if (low < 0) begin
+      fail("no tick edge among the duplicate reports every 16 cycles");
+      return;
+    end
+
+    // Reports in every cycle across the bracket, a whole number of ticks later
+    while (low - 4 <= cycle) begin
+      low  += 1024;
+      high += 1024;
+    end
+    while (cycle < low - 5) step();
+    for (longint push = low; push <= high; push++)
+      send_expect(make_header(2'd1, probe_id, 8'h01, 8'h11, 16'(16'h0380 + push - low)), DROP, DUPLICATE);
+    settle();
+    old_tick = event_tick(EVENT_DUPLICATE_FRAME, probe_id, 16'h0380);
+    for (longint push = low + 1; push <= high && edge_cycle < 0; push++) begin
+      later = event_tick(EVENT_DUPLICATE_FRAME, probe_id, 16'(16'h0380 + push - low));
+      if (old_tick >= 0 && later >= 0 && later != old_tick) begin
+        edge_cycle = push;
+        edge_tick  = later;
+      end
+    end
+    if (edge_cycle < 0) fail($sformatf("no tick edge among the duplicate reports pushed in cycles %0d to %0d", low, high));
+    send_command(OPCODE_CLOSE, 2'd1, probe_id);
+  endtask
+
+  // Exchanges A and B on port 2 commit in one tick T and take entries 0 and 1, which both expire in
+  // tick T + 2. A BA_RJT of B is taken d cycles after that tick begins, one trial for each d from 0
+  // to 5 and a last trial with all six back to back. Entry 0 is freed at the end of the tick's fourth
+  // cycle and entry 1 two cycles later, and a header is matched three cycles after it is taken, so
+  // the replies at d up to 2 find entry 1 and the others find no entry while B stays open.
+  task automatic run_rejects_at_expiry();
+    bit [15:0]  a_id;
+    bit [15:0]  b_id;
+    bit [255:0] word_a;
+    bit [255:0] word_b;
+    bit [31:0]  value;
+    bit [7:0]   edge_tick;
+    bit [7:0]   commit_tick;
+    bit [4:0]   wanted;
+    bit [4:0]   seen;
+    longint     edge_cycle;
+    longint     expiry_start;
+    longint     start;
+    header_t    reply[6];
+    int         attempts;
+    int         guard;
+    int         found;
+    string      summary;
+
+    // A fresh qualifier table, after the counter reads before the reset are judged
+    wait_cycles(64);
+    pulse_core_reset(3);
+    wait_ready();
+    configure_timeouts(1024, 255, 1);
+    register_write(REG_CONTROL, 32'd1);
+    find_tick_edge(edge_cycle, edge_tick);
+    if (edge_cycle < 0) return;
+    a_id = 16'h05CC;
+    b_id = 16'h05CD;
+
+    for (int trial = 0; trial < 7; trial++) begin
+
+      // Both commits in one tick, A into entry 0 and B into entry 1
+      attempts = 0;
+      forever begin
+        register_read(REG_QUALIFIER_VALID, value);
+        if (value != 0) fail($sformatf("QUALIFIER_VALID reads %08h before the aborts of A and B, expected 0", value));
+        start = cycle;
+        send_command(OPCODE_OPEN, 2'd2, a_id);
+        send_command(OPCODE_OPEN, 2'd2, b_id);
+        send_command(OPCODE_ABORT, 2'd2, a_id);
+        send_command(OPCODE_ABORT, 2'd2, b_id);
+        guard = 0;
+        while ((action_since(ACTION_ABTS, a_id, start) == 0 || action_since(ACTION_ABTS, b_id, start) == 0) &&
+               guard < 6000) begin
+          step();
+          guard++;
+        end
+        word_a = action_since(ACTION_ABTS, a_id, start);
+        word_b = action_since(ACTION_ABTS, b_id, start);
+        if (word_a == 0 || word_b == 0) begin
+          fail("no ABTS of A or B within 6000 cycles of their aborts");
+          return;
+        end
+        if (word_a[249:245] == 0 && word_b[249:245] == 1 && word_a[188:181] == word_b[188:181]) break;
+
+        // The scanner met the pair across a tick edge or between them. Stopping it for a while moves
+        // its next visit against the tick edges.
+        attempts++;
+        $display("rejects at expiry: A took entry %0d in tick %02h and B entry %0d in tick %02h, set-up repeated",
+                 word_a[249:245], word_a[188:181], word_b[249:245], word_b[188:181]);
+        if (attempts == 3) begin
+          fail("A and B not committed into entries 0 and 1 in one tick after three attempts");
+          return;
+        end
+        await_event_since(EVENT_RECOVERY_DONE, a_id, start);
+        await_event_since(EVENT_RECOVERY_DONE, b_id, start);
+        register_write(REG_CONTROL, 32'd0);
+        wait_cycles(300);
+        register_write(REG_CONTROL, 32'd1);
+      end
+      commit_tick  = word_a[188:181];
+      expiry_start = edge_cycle + 1024 * longint'(8'(commit_tick + 8'd2 - edge_tick));
+      if (expiry_start <= cycle + 1) begin
+        fail($sformatf("tick %02h began in cycle %0d, before the BA_RJTs of B could be placed", commit_tick + 8'd2,
+                       expiry_start));
+        return;
+      end
+
+      // BA_RJTs of B from the first cycle of tick T + 2
+      start = cycle;
+      for (int d = 0; d < 6; d++) begin
+        if (trial < 6 && d != trial) continue;
+        while (cycle < expiry_start + d - 1) step();
+        reply[d] = make_header(2'd2, b_id, BA_RJT, 8'h00, 16'(8 * trial + d));
+        send_header(reply[d]);
+      end
+      settle();
+      await_event_since(EVENT_RECOVERY_DONE, a_id, start);
+      await_event_since(EVENT_RECOVERY_DONE, b_id, start);
+      settle();
+
+      // Verdicts, events and the frees
+      found   = 0;
+      summary = "";
+      for (int d = 0; d < 6; d++) begin
+        if (trial < 6 && d != trial) continue;
+        wanted = (d <= 2) ? {DELIVER, CONTROL} : {DROP, ABORTED};
+        seen   = verdict_at(expiry_start + d);
+        if (seen != wanted)
+          fail($sformatf("BA_RJT of %04h taken in cycle %0d, %0d cycles into tick %02h in which entries 0 and 1 of tick %02h expire: expected %s, seen %s",
+                         b_id, expiry_start + d, d, commit_tick + 8'd2, commit_tick, verdict_text(wanted[4:3], wanted[2:0]),
+                         verdict_text(seen[4:3], seen[2:0])));
+        if (d <= 2) begin
+          found++;
+          check_header_event($sformatf("BA_RJT of %04h %0d cycles into the expiry tick", b_id, d), EVENT_BA_RJT_RECEIVED,
+                             reply[d], 1);
+        end
+        summary = {summary, $sformatf(" +%0d %s", d, verdict_text(seen[4:3], seen[2:0]))};
+      end
+      if (count_events(EVENT_BA_RJT_RECEIVED, b_id, start) != found)
+        fail($sformatf("%0d BA_RJT_RECEIVED of %04h at the expiry of its entry, expected %0d",
+                       count_events(EVENT_BA_RJT_RECEIVED, b_id, start), b_id, found));
+      check_done("A at the expiry of entry 0", a_id, 2'd2, 0, 1'b0);
+      check_done("B at the expiry of entry 1", b_id, 2'd2, 1, 1'b0);
+      register_read(REG_EVENTS_LOST, value);
+      if (value != 0) fail($sformatf("EVENTS_LOST reads %0d after the BA_RJTs at the expiry, expected 0", value));
+      $display("rejects at expiry: entries 0 and 1 of tick %02h, tick %02h from cycle %0d, BA_RJT of %04h at%s, %0d BA_RJT_RECEIVED",
+               commit_tick, commit_tick + 8'd2, expiry_start, b_id, summary, count_events(EVENT_BA_RJT_RECEIVED, b_id, start));
+    end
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
@@ -76,7 +81,12 @@
 ``test=timeouts``       E_D_TOV and R_A_TOV of a few ticks of 1,024 cycles, each expiry inside
                         its window, a gap kept alive by frames inside E_D_TOV
 ``test=queues``         both output ports stalled until the queues fill, scanner and header-lane
-                        events together, lost events against EVENTS_LOST, commands accepted
+                        events together, lost events against EVENTS_LOST, commands accepted.
+                        Then, with the event port taking a word every cycle, 30 qualifier entries
+                        that expire in one tick and scans that report 290 idle exchanges, while
+                        duplicates of one exchange come in back-to-back pairs, about one pair in
+                        five cycles. Every event must arrive and EVENTS_LOST must read 0. Last,
+                        BA_RJTs at the expiry of two qualifier entries (below)
 ``test=recovery``       ABTS, BA_ACC, REC and LS_ACC on the reserved ID, expiry after R_A_TOV,
                         reuse of the entry, a late reply, a moved ELS_ID_BASE, then all 32
                         entries on four ports (entry e on port popcount(e) mod 4), BA_ACC and
@@ -95,6 +105,29 @@
                         after BA_RJT_RECEIVED (section 3)
 ======================  ==========================================================================
 
+The last part of ``test=queues`` checks replies at the expiry of two entries,
+with the scanner on, both output ports taking a word every cycle, ticks of
+1,024 cycles and R_A_TOV of 1 tick. After a core reset, exchanges 0x05CC and
+0x05CD are opened on port 2 and aborted, and their ABTS words must name entries
+0 and 1 and one tick T. Both entries expire in tick T + 2, whose first cycle is
+f. Entry 0 is freed at the end of f + 3 and entry 1 at the end of f + 5, and a
+header is matched in its cycle 3. A BA_RJT of 0x05CD taken in f, f + 1 or
+f + 2 is therefore delivered with reason CONTROL and raises BA_RJT_RECEIVED on
+entry 1, and one taken in f + 3, f + 4 or f + 5 gets DROP ABORTED without an
+event, because the exchange stays open. One trial is run for each of the six
+cycles, and a seventh sends all six back to back. Their events reach the
+staging after their headers' cycle 4, later than the issue of entry 1's QEXPIRE
+in f + 3, so they cannot delay the free. Every trial also checks RECOVERY_DONE
+with outcome 0 for both entries and reads EVENTS_LOST as 0.
+
+The bench finds f from the ports. DUPLICATE_FRAME reports of a probe exchange
+every 16 cycles bracket a tick edge, and reports in every cycle across a later
+tick's edge find it exactly, each report carrying the tick of its header's
+cycle 4 (interface specification, section 6). Every tick after the TICK_CYCLES
+write lasts 1,024 cycles, so f follows from that edge. When the scanner commits
+the two exchanges in different ticks or in the other order, it is stopped for
+300 cycles and the set-up is repeated, up to three set-ups in all.
+
 
 3. BA_RJT run
 =============
@@ -287,7 +320,27 @@
   ``tests/cases/w128/case_19.txt`` shows. The bench of the 128-frame window
   derivative (``recovery_engine_w128``) checks both orders.
 - Among several expired or REC_DUE entries, the entry that QEXPIRE or QSEND
-  picks first is not checked to be the lowest.
+  picks first is not checked to be the lowest, except for the two entries of the
+  BA_RJT trials at expiry in ``test=queues``. There a free of entry 1 first
+  leaves the BA_RJT taken in f + 1 without its entry.
+- The model does not know when the second lane may reserve a staging entry, or
+  when the staging takes a header-lane event. A design that holds SCAN or
+  QEXPIRE off longer than needed is caught by the abort commit deadline, the
+  qualifier expiry window and the BA_RJT trials at expiry. One that reserves too
+  freely, or refuses a header-lane event while an entry drains, is caught only
+  when a header-lane event is then lost while the event queue has room.
+- The BA_RJT trials at expiry catch a second lane that reserves only while at
+  most one entry is claimed (release 1.4.1) only when scans hold the QEXPIRE of
+  entry 1 off long enough for a trial's BA_RJT to find the entry. Where the
+  sweep stands against the tick edge decides it, and the bench cannot place the
+  scans. On release 1.4.1's RTL entry 1 is freed at the end of f + 5, f + 6 or
+  f + 8 in the seven trials, and only the trial at f + 4 and the back-to-back
+  trial fail.
+- The free of entry 0 is seen only through that of entry 1, so a design that
+  frees entry 0 early and entry 1 in time passes the trials. Only BA_RJT is sent
+  at the expiry of two entries, not BA_ACC or a reply on the reserved ID.
+- Three set-ups in a row in which the scanner commits the two exchanges across
+  a tick edge or out of order fail the run without a fault at the ports.
 - The latest time of an E_D_TOV or R_A_TOV expiry of an exchange is checked
   in the timeouts run only. The abort commit deadline, the REC deadline and
   the qualifier expiry window are checked in every run.
