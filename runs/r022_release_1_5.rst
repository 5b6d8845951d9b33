.. =============================================================================
.. r022_release_1_5.rst  Sign-off of release 1.5
.. =============================================================================

================================
r022: sign-off of release 1.5
================================

Release 1.5 is the portrait derivative, release 1.4's function on its own
outline, pins, grid and clock tree (specification, section 24). Commit
e7b4507 was cloned afresh, with an empty build folder, and built at 8
threads, with nothing else running. ``make signoff`` took 161 minutes
(9,678 s). It rebuilt and signed off release 1.0, ECO 1 (release 1.1), the
1.0 GHz grade, the low-power build, the spare base, ECO 2 and the portrait
derivative, ran the project's own checks on each layout, and the census
last:

.. code-block:: text

   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN recovery_engine_lp (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_portrait: 31 passed; not applicable: antenna, levels, faults

On all seven layouts every own check passed, and each self-test failed on its
bad input. On release 1.0's layout the floorplan check's self-test applied
the derivative's table and failed, as it must:

.. code-block:: text

   floorplan: core aspect (north-south)          0.6665 (151.092 x 100.710 um)  1.485 to 1.515       FAIL
   floorplan: pins off their edge                687 of 687                     0                    FAIL

The final DEFs of the earlier releases equal those of r019 byte for byte, and
the derivative's equals that of r021, as listed below.

=====================  ==========================================
Build                  md5 of the final DEF
=====================  ==========================================
release 1.0            f89c3dbd783c398b2c97918b8d2e905a
release 1.1 (ECO 1)    70151d2c6598aee043f817dac004365a
release 1.2.1 (grade)  91dbce034a1342aa590812b280a65e21
release 1.3 (LP)       09e981c6049788e755668e7a2f4ff55f
spare base             ebd5bef394bd2d03d3fa19a6ddbbf283
release 1.4 (ECO 2)    72f769a870d5d2e82d9e359c0e3eedfe
release 1.5            92bb365396d16fffef3b250ed1ff0541
=====================  ==========================================

1. Release bars
===============

The release bars were then run on the six configurations that must pass,
each in its own output folder:

.. code-block:: text

   SIGNOFF PASS recovery_engine_portrait: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco2: 31 passed; not applicable: antenna, levels, faults

The six runs took 556 to 616 s each. ``make handoff-1.5 handoff-1.4`` then
built both releases' hand-offs, each with its manifest, in
``build/release-1.5`` and ``build/release-1.4``; the derivative's manifest
names commit e7b4507.

2. Figures
==========

The derivative's figures are r021's, since its layout is the same. Its
sign-off's worst slack of each mode is listed below in ps, beside release
1.4's.

=============  ==============  ==============  ===============  ===============
Mode           1.5 setup SS    1.4 setup SS    1.5 hold FF      1.4 hold FF
=============  ==============  ==============  ===============  ===============
func           52.4            68.3            14.7             14.8
func_fresh     98.3            114.3           16.1             15.7
shift          251.3           238.3           14.7             14.8
shift_fresh    308.7           296.4           16.1             15.7
=============  ==============  ==============  ===============  ===============

The derivative's core is 100.656 x 151.200 um (1,864 sites by 560 rows) in a
die of 104.976 x 155.520 um (16,325.9 um2), at 51.4% utilization by the own
check. The static drop is 0.67% on VDD and 0.94% on VSS. The own clock check
reads a core clock insertion of 155.0 to 214.8 ps at SS, and the trunks lie
on M6 (557.1 um) and M7 (524.3 um). The pins are 230 on the north edge (12.7%
of the slots), 344 on the south edge (36.2%), 79 on the west edge (8.8%) and
34 on the east edge (11.7%). The spare report lists 567 spares in 19
islands, the farthest cell 23.5 um from an island and 7.3 um from a spare
buffer.

3. CI
=====

CI (``.ci/run`` with an empty HOME, on a clean clone of commit 6092597, which
holds the derivative's checks) passed in 969 s with nothing else running.
Before the derivative's checks, the landing's CI of commit cc34903 took
888 s. Nothing left CI for time.

4. Weaknesses and what was not run
==================================

The derivative's least setup slack is on the ``action_ready`` port (49.5 ps
in the flow, 52.4 ps in sign-off), whose pin stands at the west end of the
action pins while the logic that it reaches stands near the action queue; a
next floorplan would put ``action_valid`` and ``action_ready`` at the east
end of the action group. The tree builder places the first branch near the
cross's centre, not on it. The comment line of ECO 2's case copy still names
release 1.4's ID. The low-power build was not run with the release bars: its
two goals stay open in ``signoff/pending`` and the bars fail on them, as
r016 showed.
