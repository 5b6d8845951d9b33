.. =============================================================================
.. r012_release_1_2.rst  Sign-off of release 1.2, with releases 1.0 and 1.1
.. =============================================================================

========================================================
r012: sign-off of release 1.2, with releases 1.0 and 1.1
========================================================

Commit 09f80cd was cloned afresh, with an empty build folder, and built at 8
threads. ``make signoff`` took 79 minutes (4,728 s). It rebuilt release 1.0
from its locked RTL to GDS, signed it off and ran the project's own checks on
it, then made ECO 1 on that database (release 1.1) and did the same, and then
built the 1.0 GHz grade (release 1.2) from release 1.1's patched copy with the
grade's patches, on release 1.0's pins, and did the same again:

.. code-block:: text

   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN recovery_engine_1ghz (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

On all three layouts every own check passed (four-state reset, floorplan,
scan shift through all 16 chains of the placed and final netlists, derates,
SLVT share, clock latency, clock layers and the six Liberty views against the
flat block), and each of the nine self-tests failed on its bad input, 27 in
all. The resolved SDC of every mode, read back alone, gave the source
constraints' figures: 27,932 a mode for release 1.0 and 27,956 for releases
1.1 and 1.2, none differing. The final DEFs equal those of the working builds
byte for byte: release 1.0's and release 1.1's those of r010 (md5 f89c3dbd...
and 70151d2c...), and release 1.2's that of r011 (md5 91dbce03...).

1. Release bars
===============

The release bars were then run on each configuration in turn from the same
build, each in its own output folder:

.. code-block:: text

   signoff run signoff/recovery_engine.toml --release --out build/signoff/release_recovery_engine
   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/recovery_engine_eco1.toml --release --out build/signoff/release_recovery_engine_eco1
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   signoff run signoff/recovery_engine_1ghz.toml --release --out build/signoff/release_recovery_engine_1ghz
   SIGNOFF FAIL recovery_engine_1ghz (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

Releases 1.0 and 1.1 passed their release bars (10 minutes each). Release 1.2
failed them on the four checks whose items stand in ``signoff/pending``,
since the release bars allow no open item; every other check passed, as in
``make signoff``.

2. The open items of release 1.2
================================

Release 1.2 is open on the five items of ``signoff/pending``, all from the
locked case 8, which reads TICK_CYCLES after reset and expects release 1.1's
value 0x020701A6, where the grade resets it to 0x02625A00 (40,000,000) as the
specification requires (review finding G1):

.. code-block:: text

   OPEN  bench        15 of 16 items passed
   run/test=directed: BENCH ERROR cycle 10461: tests/cases/case_08.txt line 8: register 11 reads 02625a00, case expects 020701a6
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed

The eleven other runs pass on the RTL, and on the synthesized and final
netlists from three random starts and from all ones. Coverage and mutants
need every run to pass and so were not judged for the grade. No other check
of the grade is open, and its figures equal r011's to the digits given
there.

For a figure, coverage and mutants of the grade's RTL were also measured
after the release run, outside the project's configuration and not as
sign-off: a copy of the grade's configuration and design description under
``build/scratch``, the same in all but the run test=directed, was run with
``--only design,bench,coverage,mutants``. Over those eleven runs at 1.0 ns
coverage reached 99.5% of lines and 99.2% of branches, and mutants 93.3%
(28 of 30) and 100% in control logic, with the same two survivors as release
1.1 (``sweep_row[2]`` inverted and ``read_turn`` stuck at 0). The pending
rows stand, since sign-off's own runs include test=directed.

3. Figures
==========

The worst slack of each mode, setup at SS and hold at FF, in ps, from the
three sign-offs of this run:

=============  ===========  ===========  ===========  ==========  ==========  ==========
Mode           Setup 1.0    Setup 1.1    Setup 1.2    Hold 1.0    Hold 1.1    Hold 1.2
=============  ===========  ===========  ===========  ==========  ==========  ==========
func           64.2         56.2         41.2         14.4        14.0        14.5
func_fresh     111.9        112.1        91.9         15.1        15.1        16.1
shift          213.2        212.8        170.6        14.4        14.0        14.5
shift_fresh    271.8        271.5        221.8        15.1        15.1        16.1
=============  ===========  ===========  ===========  ==========  ==========  ==========

Releases 1.0 and 1.1 run at 1.176 ns and release 1.2 at 1.000 ns. The other
figures of release 1.2 and release 1.1 are listed below.

==================================  ============  ============
Figure                              Release 1.1   Release 1.2
==================================  ============  ============
power at TT, workload               35.21 mW      41.33 mW
macros, assumed power included      27.41 mW      32.05 mW
leakage at SS, 100 C (own script)   1.366 mW      1.367 mW
IR drop                             0.62%         0.73%
clock mean arrival, SS aged         189.8 ps      187.5 ps
clock skew                          13.0 ps       15.8 ps
port skew                           4.7 ps        5.4 ps
cells synthesized                   15,258        15,919
cells placed                        28,576        27,928
standard-cell area                  3,749.7 um2   3,747.2 um2
utilization                         51.8%         51.8%
DRC, router violations              0, 0          0, 0
==================================  ============  ============

4. Hand-offs
============

``make handoff``, ``make eco1-handoff`` and ``make grade-handoff`` then found
every view built, and each wrote its manifest (``manifest: 20 views from
09f80cdfb887...``) with the checkout clean. The sign-offs' rebuilt checks
found the committed LEF and Liberty of each release (``views/``,
``views/release-1.1`` and ``views/release-1.2``) equal to those built.

The manifests of this run say of every release that its LEF and Liberty are
committed in ``views/``, which holds only release 1.0's, and they do not list
the leakage report that the hand-off copies into ``reports/``. Both are
corrected after the release in commit e2ec13b (``flow/manifest.py`` takes
the views folder of each release and lists ``reports/leakage.rpt``); the
views themselves are not affected.

Not run here: sign-off's coverage and mutants of the grade (section 2 gives
the figures measured outside it), and any check at a parent level.
