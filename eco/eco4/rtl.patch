--- a/rtl/action_builder.sv
+++ b/rtl/action_builder.sv
@@ -178,16 +178,16 @@ module action_builder
   logic        staging_drain;
   logic [7:0]  event_stored;
 
-  // A header-lane event takes only an entry that is neither occupied nor
-  // reserved at the start of the cycle. The second lane reserves only while
-  // at most half the entries are claimed, so a reservation and a header-lane
-  // event of one cycle never compete for the last entry.
+  // A header-lane event takes an entry that is neither occupied nor reserved
+  // at the start of the cycle, or else the entry that drains in the cycle.
+  // The second lane reserves only while at most half the entries are
+  // claimed, so at most four are claimed and every reservation has an entry.
   // Duplicate events off takes the registered push back in S5, ahead of both
   // the acceptance and the lost count, so that no S4 path grows.
   assign header_push          = push_event_header &&
                                 !(duplicate_events_off && (event_word_header[63:60] == EVENT_DUPLICATE_FRAME));
   assign staging_claimed      = {1'b0, staging_count} + {1'b0, event_reserved};
-  assign header_accept        = header_push && (staging_claimed < 4'(STAGING_DEPTH));
+  assign header_accept        = header_push && ((staging_claimed < 4'(STAGING_DEPTH)) || staging_drain);
   assign staging_drain        = (staging_count != '0) && (event_stored != 8'(EVENT_DEPTH));
   assign staging_count_next   = staging_count + 3'(push_event_second) + 3'(header_accept) - 3'(staging_drain);
   assign event_reserved_next  = event_reserved + 3'(reserve_event) - 3'(release_event) - 3'(push_event_second);
