--- a/rtl/action_builder.sv
+++ b/rtl/action_builder.sv
@@ -179,9 +179,10 @@
   logic [7:0]  event_stored;
 
   // A header-lane event takes only an entry that is neither occupied nor
-  // reserved at the start of the cycle. The second lane reserves only while
-  // at most half the entries are claimed, so a reservation and a header-lane
-  // event of one cycle never compete for the last entry.
+  // reserved at the start of the cycle, and only an entry held then drains.
+  // The second lane reserves only while at most one entry is claimed. At
+  // most two are then reserved and at most three claimed while the event
+  // queue has room, so the header lane loses events only once it has filled.
   // Duplicate events off takes the registered push back in S5, ahead of both
   // the acceptance and the lost count, so that no S4 path grows.
   assign header_push          = push_event_header &&
@@ -207,7 +208,7 @@
       event_reserved        <= event_reserved_next;
       staging_write_pointer <= staging_write_pointer + 2'(push_event_second) + 2'(header_accept);
       staging_read_pointer  <= staging_read_pointer + 2'(staging_drain);
-      event_slot_free       <= staging_claimed_next <= 4'(STAGING_DEPTH / 2);
+      event_slot_free       <= staging_claimed_next < 4'(STAGING_DEPTH / 2);
       event_lost            <= header_push && !header_accept;
       event_accepted_count  <= 2'(push_event_second) + 2'(header_accept);
     end
