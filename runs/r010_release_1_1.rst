.. =============================================================================
.. r010_release_1_1.rst  Sign-off of release 1.1
.. =============================================================================

==============================
r010: sign-off of release 1.1
==============================

Commit 0be0b6d was cloned afresh, with an empty build folder, and built at 8
threads. ``make signoff`` took 50 minutes: it rebuilt release 1.0 from its
locked RTL to GDS, signed it off and ran the project's own checks on it, then
applied the patches of ``eco/`` to a copy, synthesized it, ran ECO 1's script
on release 1.0's routed database before fill, filled, and signed off and
checked the ECO's layout in the same way. Both sign-offs passed:

.. code-block:: text

   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults

On both layouts every own check passed and each of the nine self-tests failed
on its bad input, and the resolved SDC of every mode read back alone gave the
source constraints' figures (27,932 figures a mode on release 1.0 and 27,956
on release 1.1, none differing). The scan shift passed through all 16 chains
of each netlist, chain 0 with 255 flops in release 1.0 and 259 in release 1.1.

The release bars were then run on both configurations from the same build,
each in its own output folder, and passed (11 and 9 minutes):

.. code-block:: text

   signoff run signoff/recovery_engine.toml --release --out build/signoff/release
   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/recovery_engine_eco1.toml --release --out build/signoff/release_eco1
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults

``make handoff`` and ``make eco1-handoff`` then wrote both hand-offs, each
ending in ``manifest: 20 views from 0be0b6da3f0c...``, with the checkout
clean. Each sign-off's rebuilt check found the committed LEF and six Liberty
views equal to those built (``views/`` for release 1.0,
``views/release-1.1`` for release 1.1), and the record check found every
figure within 2% of ``runs/signoff.csv``. Release 1.0's final DEF is the same
as in r006 and r007 byte for byte, and release 1.1's is the same as that of
the working build of r009. CI (``.ci/run`` with an empty HOME) passed on the
same commit in 444 s.

1. The ECO's frozen check
=========================

The ECO's sign-off compared its final layout with release 1.0's routed
database before fill, and its goals bound the figures:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   cells_added=35 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=67
   cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_added 35 (at most 70), nets_rerouted 67 (at most 126)

Ports, pins, pin order, outline, placement, the clock tree (its four new
sinks listed as exceptions) and the M8 and M9 straps are unchanged. equiv
proved the ECO's final netlist equal to the synthesized patched RTL, and rtl
equal to the patched RTL, 6 of 6 items each.

2. Slack before and after
=========================

The worst setup slack at SS and hold slack at FF of each mode, in ps, from the
two sign-offs of this run (release 1.0 before, release 1.1 after):

=============  ===========  ===========  ==========  ==========
Mode           Setup 1.0    Setup 1.1    Hold 1.0    Hold 1.1
=============  ===========  ===========  ==========  ==========
func           64.2         56.2         14.4        14.0
func_fresh     111.9        112.1        15.1        15.1
shift          213.2        212.8        14.4        14.0
shift_fresh    271.8        271.5        15.1        15.1
=============  ===========  ===========  ==========  ==========

Release 1.1's worst setup path runs from ``h4_follows`` to
``verdict_reason[2]``, through the AND gate that the ECO put in front of that
register. Power (35.21 mW, against 35.20 mW), IR drop (0.62%), clock arrival
(189.8 ps mean at SS aged) and skew (13.0 ps) barely moved.

3. What was not run
===================

Release 1.1's views were not read into a parent design, and the SRAM figures
rest on typical-only views, as for release 1.0. ``make model`` was not part of
this run; its release 1.1 runs are in the specification, section 20.
