.. =============================================================================
.. r020_portrait_first_floorplan.rst  First floorplan of the portrait derivative
.. =============================================================================

=================================================
r020: the portrait derivative, first floorplan
=================================================

The derivative was synthesized from release 1.4's RTL with its ID patch and
laid out under ``FLOW_VARIANT=portrait`` on the first floorplan of the
specification, section 24.3: the bank pairs in two columns parted by slots
of 20.4 um, a centre band of 30.4 um, a north strip of 11.8 um, and the
action and event queues on the south edge with a channel of 18 um between
them. It was judged at placement and global route, then built to GDS and
signed off, on the flow that commit e384e0f holds (before the bump columns
of section 3 below).

1. Placement and global route
=============================

The placed design met setup at SS aged with margin, and global routing found
far fewer congested cells than the landscape builds.

================================  ==========  ===========  ==============
Figure                            r020        spare base   release 1.0
================================  ==========  ===========  ==============
placed setup WNS, SS aged (ps)    +38.6       +33.9        +17.2
placed TNS (ps)                   0           0            0
setup WNS after the tree (ps)     +36.2       n/a          n/a
gcell edges into the reserve      7           36           69
routed wire length (um)           209,981     222,426      n/a
router violations                 0           0            0
================================  ==========  ===========  ==============

The seven congested cells are gcell edges that exceed the adjusted
capacity by one track each, into the share kept back for pin access, and all
have free tracks (GRT-9010), so none overflowed. They lie on the horizontal
layers above the bitmap macro of bank 0 (x 31.9 to 34.8 um) and the state
macro of bank 2 (x 69.5 to 75.8 um), where M1 to M4 are blocked. The
landscape builds' counts are of the same kind. The worst placed paths were the
register crossings to ``core_read_data`` (405 ps within their 1.176 ns bound)
and, in the core clock, the S4 loop of the header lane:

.. code-block:: text

   Startpoint: u_exchange_tracker.h3_seq_cnt[0]$_DFF_P_
   Endpoint: u_exchange_tracker.h4_delta[15]$_DFF_P_
          38.6   slack (MET)

Placement filled the cross evenly and left the bank channels to the bank
routes and their hold buffers, as planned (``build/portrait/flow/place/place.png``).

2. Sign-off
===========

The whole sign-off of ``signoff/recovery_engine_portrait.toml`` passed every
check but ``record``, whose row did not yet exist:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL recovery_engine_portrait (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Setup at SS aged was +54.5 ps on the S4 loop (``h4_seq_cnt[1]`` to
``h4_delta[15]``), hold +14.6 ps, and the power 35.15 mW at TT. The IR drop
was the figure that decided a change:

.. code-block:: text

   drop/VDD  1.5677 % (at most 2), 11 mV at u_exchange_tracker.u_state_bank[0].u_macro (6.556, 124.944)
   drop/VSS  0.61143 % (at most 2), 4.28 mV at u_exchange_tracker.u_state_bank[0].u_macro (6.556, 124.56)

3. Cause and fix
================

The bump columns were placed by release 1.0's rule, VDD a quarter pitch west
of the core's centre, which on the narrower die put the VDD columns at 42.5
and 82.5 um and the VSS columns at 22.5, 62.5 and one strap at 99.5 um. The
west bank column's state macros, at x 2.4 to 10.7 um, were then 32 to 40 um
from the nearest VDD column and 12 to 20 um from a VSS column, which is why
VDD dropped 2.6 times as much as VSS at the same macro. The derivative now
puts a VDD column at the core's centre, so that the five columns sit evenly
on the die: VDD at 12.5, 52.5 and 92.5 um, VSS at 32.5 and 72.5 um. Every
macro then lies within about 12 um of a VDD column and 24 um of a VSS
column. The floorplan and pins were kept, since placement, routing and
timing gave no cause to change them. Run r021 is the build with the new
columns.

4. Not checked
==============

The project's own checks were not run on this layout; they run on r021's.
