.. =============================================================================
.. r025_w128_signoff.rst  Sign-off of the w128 derivative at its RTL freeze
.. =============================================================================

=============================================================
r025: the 128-frame window derivative, sign-off at RTL freeze
=============================================================

The first pass was built again with the centred bump columns of run r024
(commit b77c1a6) and signed off as a whole. That run failed one item:

.. code-block:: text

   FAIL  electrical   36 of 37 items passed
   1 ports meet logic with no buffer or pad between: reg_wdata[8]

The repair inside timing-driven placement had taken the port's buffer for a
repeater and removed it (its earlier placements kept it). Placement now gives
any port that meets logic directly a buffer again (one port here, none in the
earlier releases, whose final DEFs stay as they were). The layout of commit
c5c6581 (final DEF a56c50e8) then signed off:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  electrical   37 of 37 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS recovery_engine_w128: 30 passed; not applicable: antenna, levels, faults, record

The figures were written to ``runs/signoff.csv`` (``--record``), so the
record check had nothing to compare. The worst slack of each mode is given
below (setup at SS, hold at FF).

============  ==============  ==========
Mode          Setup (ps)      Hold (ps)
============  ==============  ==========
func          +63.2           +14.4
func_fresh    +108.3          +15.6
shift         +216.6          +14.4
shift_fresh   +275.6          +15.6
============  ==============  ==========

The worst setup path runs in the register port (``headers[1]`` to
``headers[31]``, a counter's carry). Static drop is 1.43% on VDD (10 mV, at
the state macro of bank 2) and 0.73% on VSS, an estimate on typical-only
macro views, leaving the parent 0.57%. Power at TT in the workload is 47.32
mW. The own checks passed: utilization 52.0% placed (52.5% by sign-off),
core clock insertion 167.5 to 230.2 ps (skew 62.7 ps), trunks 518.6 um on M6
and 483.1 um on M7 and none on other layers, 16 scan chains shifted, 792 spare
cells in 28 islands (71.1 um2), the farthest cell 21.7 um from an island and
7.6 um from a spare buffer. Synthesis gave 16,657 cells (16,643 by sign-off's
count) and placement 32,653. The earlier releases were rebuilt from a clean
clone of c5c6581 to r022's final DEFs: f89c3dbd, 70151d2c, 91dbce03,
09e981c6, ebd5bef3, 72f769a8, 92bb3653. CI with the derivative's checks was
not timed alone.
