.. =============================================================================
.. r001_first_placement.rst  First synthesis and placement
.. =============================================================================

====================================
r001: first synthesis and placement
====================================

Commit 946396c, ``make place`` from an empty build folder, 8 threads.

Synthesis
=========

The first synthesis of the full RTL at ``SEQ_WINDOW`` = 64 gave the figures
below, from the synthesis report.

==========================  ==========
Figure                      Value
==========================  ==========
Cells                       15,458
Registers                   3,898
Inferred clock gates        208
Cell area (um2)             2,232
Worst slack, ideal (ps)     -156.5
==========================  ==========

The plan estimated about 50,000 cells. The qualifier table (estimated at
12,000 cells) and the tracker (17,000) came out far smaller, because the
table holds 32 short entries and the tracker's merge is a word-wide choice
per lane rather than per bank. ``SEQ_WINDOW`` stays at 64, the largest window
that fits one 128x64 bitmap macro per bank. A window of 128 would need a
second bitmap macro per bank (fourteen macros in all), which the ten-macro
plan does not allow without a new review. No logic was added to reach a size.

Placement
=========

The core was sized from the synthesized area plus the scan growth, at 52%
utilization: (2,322.4 cells + 284.2 scan + 4,084.2 macros + 80.0 taps) /
0.52 = 13,020.7 um2, giving a core of 138.186 x 94.230 um (1.466:1, the
nearest to 1.5:1 on the row and track grid). After repair and detailed
placement, utilization is 60.0%.

==========================  ==========
Figure                      Value
==========================  ==========
Setup WNS, SS aged (ps)     +58.7
Setup TNS (ps)              0
Hold WNS, ideal (ps)        -5.1
Slew, cap, fanout misses    0
Early sign-off              PARTIAL, no failure in 5 checks
==========================  ==========

The worst setup path runs from ``event_ready`` into the event staging
(``u_action_builder.event_stored[7]``), followed by the S3 merge of the
tracker (``h4_offset_merged[14]``, +65.2 ps). Placement meets the clock with
scan flops, clock gates, OCV, aging and uncertainty in.

Open points
===========

Utilization grows from 52% to 60% between floorplan and placement, so the
outline must be sized from the final cell area before RTL freeze. The strip
west of banks 0 and 2 is only 7.7 um wide at this outline, so intake and the
qualifier table spread into the centre band. Hold is not repaired before the
clock tree.
