.. =============================================================================
.. r017_spare_base.rst  The spare-cell base of release 1.4
.. =============================================================================

===================================
r017: the spare-cell base, built
===================================

The base is release 1.1's function synthesized again and laid out with
release 1.1's settings under ``FLOW_VARIANT=spare`` (specification, section
23.1), with ``flow/spares.tcl`` placing the spare cells after global
placement. ``make spare-signoff`` on commit a0504bb ran the whole sign-off of
``signoff/recovery_engine_spare.toml`` and the own checks:

.. code-block:: text

   SIGNOFF FAIL recovery_engine_spare (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   error run: runs/signoff.csv has no row for recovery_engine_spare: run once with --record, and commit it

Every check but ``record`` passed, among them ``frozen`` (ports, pins, pin
order and outline against release 1.0's final DEF), ``equiv`` and ``rtl``
(the spare flops and gates need no entry), ``structure``, ``electrical`` and
``slack``. The row was recorded by a run with ``--record``, and the release
run (r019) signs the base off.

1. Cause and fixes on the way
=============================

The first placement of the spares put islands and buffers at grid points in
the bank channels, which have no rows, so the free-site search moved them to
the channel's edge beside another island: 23 islands with four pairs 5 um
apart, and 148 grid buffers on a 7.5 um checkered grid, 57.8 um2 (1.52%).
Grid points without a row are now left out and the greedy fill covers the
rest. On a checkered grid of 8.0 um the lattice's own reach was over the
7.4 um that the fill aims at, and the fill added 110 buffers at the edges of
gaps (181 in all); at 7.0 um the lattice reaches 7.0 um and the fill adds 52.
The spare report's first version read the routing points of the tie nets as
pins and found ties of 118 loads; it now reads the connections alone.

2. Figures
==========

The spare report (``make spare-report``, ``build/spare/reports/spares.rpt``)
gave the figures below.

.. code-block:: text

   islands                                  19
   spare buffers (all)                     161
   spare cells                             569
   spare area (um2)                      50.08
   share of standard-cell area (%)        1.32
   farthest cell from an island           23.1 um  _19741_ (island 12), limit 25.0
   farthest cell from a buffer             7.0 um  rebuffer3749 (spare_b015_BUFx2), limit 8.0
   ties                                    161  loads 1 to 13, limit 20

The spares by master are 38 SDFHx1, 38 each of INVx1, NAND2x1, NOR2x1 and
AND2x2, 19 each of OR2x2, AO21x1, OA21x2 and BUFx4, 142 BUFx2 (123 on the
grid) and 161 TIELOx1. The report's self-test (``make
spare-report-selftest``) failed on both of its bad inputs, as it must:

.. code-block:: text

   self-test: buffers taken out near rebuffer3749: u_exchange_tracker.u_state_bank\[2\].u_macro_18611 lies 14.5 um from the nearest spare buffer (spare_i04_BUFx2_0), over 8.0 um
   self-test: tie overloaded: tie spare_i01_TIELO_0 drives 39 loads, over 20

The scan stitch took the 38 spare flops into the chains: chains 0 to 13 hold
258 flops each, chain 14 holds 253 and the register chain 76, within the 500
of the scan settings, and the scan shift check passed through all 16 chains.
The floorplan check held core and die to release 1.0's and reported the
utilization (51.6%) without judging it.

Sign-off's worst slack of each mode is listed below in ps, beside release
1.1's (r010).

=============  ================  ================  ================  ================
Mode           Base setup SS     Base hold FF      1.1 setup SS      1.1 hold FF
=============  ================  ================  ================  ================
func           70.7              14.8              56.2              14.0
func_fresh     114.3             15.7              112.1             15.1
shift          238.3             14.8              212.8             14.0
shift_fresh    296.4             15.7              271.5             15.1
=============  ================  ================  ================  ================

The standard cells take 3,786.0 um2 against 3,749.7 um2 in release 1.1, and
the power at TT in the workload is 35.21 mW, as in release 1.1. The IR drop is 0.62% (4.37 mV). From sign-off's power of
every instance the spares take 0.039 mW, mostly the clock pins of the 38
spare flops and leakage.
