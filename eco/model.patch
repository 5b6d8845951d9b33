--- a/model/murphi/messages.m
+++ b/model/murphi/messages.m
@@ -13,6 +13,10 @@
   -- false counts R_A_TOV from each frame's own transmission instead.
   ROUND_TRIP : true;
 
+  -- An exchange whose ABTS was rejected is not closed, because the remote
+  -- goes on sending. true lets firmware close it after BA_RJT_RECEIVED.
+  CLOSE_AFTER_REJECT : false;
+
 type
   exchange_t  : scalarset(EXCHANGES);
   entry_t     : 0..ENTRIES-1;
@@ -23,7 +27,7 @@
 
   recovery_t     : enum { NONE, ABORT_DUE, ABORTED };
   qualifier_t    : enum { ABTS_SENT, REC_DUE, REC_SENT, QUALIFIED };
-  control_kind_t : enum { CONTROL_IDLE, ABTS, BA_ACC, REC, LS_ACC };
+  control_kind_t : enum { CONTROL_IDLE, ABTS, BA_ACC, BA_RJT, REC, LS_ACC };
   verdict_t      : enum { DELIVER, DROP, HOLD };
 
   -- state word, fields that ordering needs
@@ -51,7 +55,7 @@
     late    : count_t;
   end;
 
-  -- BLS or ELS frame of one qualifier entry: ABTS, BA_ACC, REC, LS_ACC
+  -- BLS or ELS frame of one qualifier entry: ABTS, BA_ACC, BA_RJT, REC, LS_ACC
   control_t : record
     kind     : control_kind_t;
     exchange : exchange_t;
@@ -74,6 +78,7 @@
   -- firmware knowledge and checker state
   committed      : array [exchange_t] of boolean;
   remote_stopped : array [exchange_t] of boolean;
+  rejected       : array [entry_t] of boolean;
 
 -- ----------------------------------------------------------------------------
 -- Helpers
@@ -120,6 +125,7 @@
   undefine qualifier[i].state;
   undefine qualifier[i].exchange;
   undefine qualifier[i].age;
+  undefine rejected[i];
 end;
 
 procedure close_exchange(x : exchange_t);
@@ -219,6 +225,7 @@
   qualifier[chosen].state := ABTS_SENT;
   qualifier[chosen].exchange := x;
   qualifier[chosen].age := 0;
+  rejected[chosen] := false;
   tracker[x].recovery := ABORTED;
   control[chosen].kind := ABTS;
   control[chosen].exchange := x;
@@ -270,7 +277,8 @@
   end;
 
   -- An aborted exchange is closed only once the remote is known to have
-  -- stopped (BA_ACC_RECEIVED, or link recovery). An exchange with an abort
+  -- stopped (BA_ACC_RECEIVED, or link recovery). BA_RJT_RECEIVED does not
+  -- count, because the remote goes on sending. An exchange with an abort
   -- due is not closed, so that the due abort has to commit.
   rule "CLOSE"
     tracker[x].open & tracker[x].recovery != ABORT_DUE
@@ -348,6 +356,9 @@
     qualifier[i].valid & qualifier[i].age = RA_TOV + 1
   ==>
   begin
+    -- RECOVERY_DONE outcome 1 only for a QUALIFIED entry
+    assert !rejected[i] | qualifier[i].state != QUALIFIED "RECOVERY_DONE outcome 1 after BA_RJT";
+    cover rejected[i] "entry freed after BA_RJT";
     free_entry(i);
   end;
 
@@ -444,6 +455,17 @@
     endif;
   end;
 
+  -- The remote keeps the exchange open and goes on sending.
+  rule "remote rejects ABTS"
+    control[i].kind = ABTS
+  ==>
+  begin
+    control[i].kind := BA_RJT;
+    if !ROUND_TRIP then
+      control[i].age := 0;
+    endif;
+  end;
+
   rule "remote answers REC"
     control[i].kind = REC
   ==>
@@ -479,6 +501,32 @@
     endif;
   end;
 
+  -- Matched by local ID as a BA_ACC. The copy that is kept stands for a
+  -- repeated BA_RJT, so an entry can take any number of them.
+  ruleset kept : boolean do
+    rule "BA_RJT arrives"
+      control[i].kind = BA_RJT
+    ==>
+    var x : exchange_t;
+    begin
+      x := control[i].exchange;
+      if !kept then
+        clear_control(i);
+      endif;
+      assert held(x) "BA_RJT arrived after its qualifier entry was freed";
+      assert qualifier[i].valid & qualifier[i].exchange = x "BA_RJT matched another qualifier entry";
+
+      -- The remote answers each ABTS once, so the entry can only be in
+      -- ABTS_SENT. Delivered with BA_RJT_RECEIVED, entry unchanged.
+      assert qualifier[i].state = ABTS_SENT "BA_RJT arrived on an entry past ABTS_SENT";
+      cover rejected[i] "second BA_RJT on one entry";
+      rejected[i] := true;
+      if CLOSE_AFTER_REJECT & tracker[x].open then
+        remote_stopped[x] := true;
+      endif;
+    end;
+  end;
+
   -- matched by the entry's reserved ELS ID
   rule "LS_ACC arrives"
     control[i].kind = LS_ACC
