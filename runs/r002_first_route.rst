.. =============================================================================
.. r002_first_route.rst  Clock tree, routing and the outline resized
.. =============================================================================

==================================================
r002: clock tree, routing and the outline resized
==================================================

Commit c93de97, ``make finish`` and ``signoff run --only
slack,electrical,clocks,corners,parasitics``, 8 threads.

Outline
=======

The first routed build, on the outline of r001 (sized from synthesis), grew
the cell area from 2,607 um2 (synthesis with scan) to 3,888 um2 routed:
timing-driven placement, ties, the clock tree, hold buffers and repair. That
put routed utilization near 60%. The outline is now sized from the synthesis
area times a growth of 1.49, so that the routed design sits at 52%.

==============================  ====================  ====================
Figure                          r001 outline          r002 outline
==============================  ====================  ====================
Core (um)                       138.186 x 94.230      151.092 x 100.710
Aspect                          1.466                 1.5003
West strip (um)                 7.7                   20.0
Utilization, placed             60.0%                 51.7%
Utilization, routed             about 60%             52.1%
==============================  ====================  ====================

Placement was tried with region guides that hold the qualifier table in the
west strip, as the plan's floorplan asks. Three variants (the strip, the strip
and the west band, the band alone) cost up to 90 ps of setup at placement and
overflowed global routing over the west macros, so they were taken out. The
reason for the west placement in the plan (a crowded centre band at 50,000
cells, review finding R9) does not hold at 15,458 cells, and the band now
holds the table beside both lanes.

Sign-off timing findings and fixes
==================================

The timing sign-off found the items below, which the flow now fixes.

=============================================  ==============================================
Finding                                        Fix
=============================================  ==============================================
``rst_n`` with a 4 ns input delay in shift     the resets keep the functional treatment in
mode under the 1.176 ns bound (-3,062 ps)      the shift SDC
58 pins on the scan_en and test_mode trees     repair runs with the case analysis lifted, and
up to 137 ps of slew                           each stage fails on a slew or fanout miss
52 ports without a buffer                      buffer_ports
a buffer behind a tie cell at 208 ps           such buffers are removed before repair
chain 15 ending on a synchronizer's first      first stages are also found by name
stage
over 1,000 router faults at the bitmap and     each macro moves by up to seven sites so an
event queue pins                               M5 track runs inside its pins
=============================================  ==============================================

Result
======

===========================================  ==============  ==============
Figure                                       Flow            Sign-off
===========================================  ==============  ==============
Setup WNS, SS aged (ps)                      +32.1           +34.8
Setup TNS (ps)                               0               0
Hold WNS, FF aged and fresh, shift (ps)      +17.2           +17.2
Clock insertion delay, SS aged (ps)          212             n/a
Clock skew (ps)                              15.8            11.7
Clock-pin slew, SS (ps)                      33.3            23 (TT)
Detailed route violations                    0               not run
Global route overflow                        0               n/a
===========================================  ==============  ==============

The clock trunk (22 nets) has 355.6 um on M6 and 405.8 um on M7, and 10.0 um
on M2 to M5 where it enters buffer pins. The grid's drop, fed at every M9
strap by the flow's own estimate, is 0.97% on VDD and 1.95% on VSS, so the
drop from the bump array alone may pass 2% near the event queue; the whole
sign-off judges it.
