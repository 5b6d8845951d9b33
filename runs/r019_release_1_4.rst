.. =============================================================================
.. r019_release_1_4.rst  Sign-off of release 1.4
.. =============================================================================

================================
r019: sign-off of release 1.4
================================

Release 1.4 is release 1.1's function with ECO 2, made in metal and vias only
on a base with spare cells (specification, section 23). Commit 8b3eb17 was
cloned afresh, with an empty build folder, and built at 8 threads.
``make signoff`` took 162 minutes (9,733 s), the first 22 of them beside a CI
run of the same commit. It rebuilt and signed off release 1.0, ECO 1
(release 1.1), the 1.0 GHz grade, the low-power build, the spare base and
ECO 2, ran the project's own checks on each layout, and the census last:

.. code-block:: text

   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN recovery_engine_lp (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco2: 31 passed; not applicable: antenna, levels, faults

On all six layouts every own check passed, and each self-test failed on its
bad input; the spare report passed on the base (19 islands, 569 spares,
farthest cell 23.1 um from an island and 7.0 um from a spare buffer, ties of
at most 13 loads, 0.039 mW) and listed ECO 2's spares in use. The scan shift
check passed through all 16 chains of each layout. The final DEFs of
releases 1.0 (md5 f89c3dbd...), 1.1 (70151d2c...), 1.2.1 (91dbce03...) and
1.3 (09e981c6...) equal those of r016 byte for byte, and those of the base
(ebd5bef3...) and of ECO 2 (72f769a8...) equal the builds of r017 and r018.
The ``rebuilt`` checks found the views equal to those committed in
``views/release-1.4/spare`` and ``views/release-1.4/eco2``. CI
(``.ci/run`` with an empty HOME) passed on the same commit in 1,290 s.

1. Release bars
===============

The release bars were then run on the five configurations that must pass,
each in its own output folder:

.. code-block:: text

   SIGNOFF PASS recovery_engine_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_1ghz: 31 passed; not applicable: antenna, levels, faults

The low-power build was not run with the release bars in this run: its two
goals stay open in ``signoff/pending`` and the bars fail on them, as r016
showed. The five runs took 562 to 679 s each. ``make handoff-1.4`` then built release 1.4's hand-off, ECO 2's views beside the base's, each with its manifest, in ``build/release-1.4``.

2. Figures
==========

Sign-off's worst slack of each mode of the base and of ECO 2 is listed below
in ps.

=============  ==============  ==============  ==============  ==============
Mode           Base setup SS   ECO 2 setup SS  Base hold FF    ECO 2 hold FF
=============  ==============  ==============  ==============  ==============
func           70.7            68.3            14.8            14.8
func_fresh     114.3           114.3           15.7            15.7
shift          238.3           238.3           14.8            14.8
shift_fresh    296.4           296.4           15.7            15.7
=============  ==============  ==============  ==============  ==============

ECO 2's frozen check against the base's final DEF passed on base layers,
pins, pin order and outline: 0 cells added, removed, resized or moved, and
108 nets rerouted. The own clock check read a core clock insertion of 156.2
to 213.5 ps at SS on ECO 2's layout, and the trunks lie on M6 (324.9 um) and
M7 (364.5 um). Utilization is 52.1%, reported and not judged.
