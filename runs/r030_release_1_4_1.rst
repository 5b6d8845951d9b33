.. =============================================================================
.. r030_release_1_4_1.rst  Release run of releases 1.4.1, 1.5.1 and 1.6.1
.. =============================================================================

=================================================
r030: release run of releases 1.4.1, 1.5.1, 1.6.1
=================================================

Commit 6137579 was cloned afresh beside the locked limits, with an empty
build folder, and built at 8 threads with ``make signoff
SIGNOFF_FLAGS=--release``, which applies the release bars to every
configuration but the low-power build. The run took 133 minutes (7,986 s)
and ended with rc 0. It rebuilt and judged nine configurations, ran the
project's own checks on each layout, each self-test failing on its bad input,
and the census last:

.. code-block:: text

   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN recovery_engine_lp (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco3: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_portrait: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_w128: 31 passed; not applicable: antenna, levels, faults

ECO 3 (release 1.4.1), the portrait derivative (release 1.5.1) and the window
derivative (release 1.6.1) passed under the release bars, with the ``record``
check holding their figures within 2% of runs r027 to r029. ``make
handoff-1.4.1 handoff-1.5.1 handoff-1.6.1`` then built the three hand-offs,
whose manifests name commit 6137579. Every final DEF equals the one before
it: those of releases 1.0 to 1.4 and the low-power build equal run r026's,
though the clock tree and routed repair stages changed since (runs r028 and
r029), and those of ECO 3 and the derivatives equal runs r027 to r029's.

==========================  ==========================================
Build                       md5 of the final DEF
==========================  ==========================================
release 1.0                 f89c3dbd783c398b2c97918b8d2e905a
release 1.1 (ECO 1)         70151d2c6598aee043f817dac004365a
release 1.2.1 (grade)       91dbce034a1342aa590812b280a65e21
release 1.3 (LP)            09e981c6049788e755668e7a2f4ff55f
spare base                  ebd5bef394bd2d03d3fa19a6ddbbf283
release 1.4 (ECO 2)         72f769a870d5d2e82d9e359c0e3eedfe
release 1.4.1 (ECO 3)       2499581b497fd9490a95c82d11daeef2
release 1.5.1 (portrait)    52f46d37f2b91d98bc88ed3301788a81
release 1.6.1 (window)      b8c2f3cec59c3267b55c8d056a5b5e28
==========================  ==========================================

The configurations of releases 1.0 to 1.4 and the low-power build pass
because their frozen benches have no test of the event staging fault, which
they carry (specification, section 26). CI took 594 s alone on a clean clone
of commit 1a63d7c, which differs from 6137579 in documents only.

