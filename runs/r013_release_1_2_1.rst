.. =============================================================================
.. r013_release_1_2_1.rst  Sign-off of release 1.2.1, with releases 1.0 and 1.1
.. =============================================================================

==========================================================
r013: sign-off of release 1.2.1, with releases 1.0 and 1.1
==========================================================

Release 1.2.1 is release 1.2's layout of the 1.0 GHz grade, verified with a
bench copy that holds the grade's own reset value in case 8 and runs the
register clock at 10.03 ns (specification, section 22, review findings G4 and
L4). Commit 56e4db1 was cloned afresh, with an empty build folder, and built
at 8 threads. ``make signoff`` took 82 minutes (4,908 s). It rebuilt release
1.0 from its locked RTL to GDS, signed it off and ran the project's own checks
on it, then made ECO 1 on that database (release 1.1) and did the same, and
then built the grade from release 1.1's patched copy and did the same again:

.. code-block:: text

   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_1ghz: 31 passed; not applicable: antenna, levels, faults

On all three layouts every own check passed (four-state reset, floorplan,
scan shift through all 16 chains of the placed and final netlists, derates,
SLVT share, clock latency, clock layers and the six Liberty views against the
flat block), and each of the nine self-tests failed on its bad input, 27 in
all. The resolved SDC of every mode, read back alone, gave the source
constraints' figures, none differing, and the copy without the input delay
of ``hdr_valid`` failed on each layout. ``signoff/pending`` is empty.

The three final DEFs equal those of r012 byte for byte: release 1.0's
(md5 f89c3dbd...) and release 1.1's (70151d2c...) are also r010's, and the
grade's (91dbce03...) is r011's. The grade's RTL, netlists and layout are
therefore release 1.2's, and the ``rebuilt`` check (7 of 7) found the grade's
views in ``views/release-1.2`` equal to those that the run wrote.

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
   SIGNOFF PASS recovery_engine_1ghz: 31 passed; not applicable: antenna, levels, faults

Each took about 9 minutes. The record check of each (18 of 18) found the
run's main figures within 2% of ``runs/signoff.csv``.

2. The grade's bench
====================

Release 1.2 was open on five items, all from the locked case 8, which reads
TICK_CYCLES after reset and expects release 1.1's value 0x020701A6, where
the grade resets it to 0x02625A00 (40,000,000). The grade's bench patch now
also changes that one expected value in the grade's own copy of the cases,
``build/1ghz/src/tests/cases``, which the sources rule copies beside the
grade's RTL. The bench copy reads its cases from the folder that the plusarg
``cases`` names (``tests/cases`` by default), and ``grade/design.json`` passes
the copy to run test=directed and names it under the bench's data, so that
mutants and netlist simulation find it. The project's ``tests/cases`` stay
equal to the lock (lock check 3 of 3).

The grade's case 8 was run once with the old expected value and once with
the new, with the bench that sign-off built from the grade's copy, at the
grade's period (``+test=directed +period_ns=1``):

.. code-block:: text

   +cases=tests/cases
   BENCH ERROR cycle 10462: tests/cases/case_08.txt line 8: register 11 reads 02625a00, case expects 020701a6
   BENCH FAIL
   +cases=build/1ghz/src/tests/cases
   case build/1ghz/src/tests/cases/case_08.txt
   BENCH PASS

The register clock of the bench copy runs at 10.03 ns (half period
5.015 ns), within 1% of the 10 ns clock that the design description gives.
At 1.0 ns a 10 ns register clock is exactly ten core periods, so every
crossing met the same phase; at 10.03 ns the phase moves 30 ps every
register cycle. That is the only other change to the bench copy. The reset
value is exact at 1.0 ns (40 ms / 1.0 ns), so the grade's case 8 does not
test the round-up of TICK_CYCLES. The round-up stays covered by release 1.1's
case 8, which passed in this run's ``recovery_engine_eco1`` bench run
test=directed (34,013,606 = ceil(40 ms / 1.176 ns)).

With the new cases the grade's function checks passed over all twelve runs
at 1.0 ns:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
         lines: 99.597 % (at least 90), 741 of 744 covered
         branches: 99.588 % (at least 90), 242 of 243 covered
   PASS  mutants      2 of 2 items passed
         all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught

The two survivors are release 1.1's (the sweep's row order and the action
queue's alternation), for the reasons given in the testbench notes, and the
uncovered lines are release 1.1's as well. Two figures moved from r012,
because the workload's register accesses now fall on the 10.03 ns clock:
the workload took 22,003 cycles (21,997 in r012) and its power at TT is
41.32 mW (41.33 mW). Every other figure of the grade equals r012's to the
digits given there, and ``runs/signoff.csv`` holds this run's.

A search of the locked cases, the bench and the reference model (with ECO 1's
and the grade's patches, in the grade's copy as well) for 0x020701A6,
020701a6, 34013606, 34,013,606, 1.176 and 1176 found only these lines:

=======================================  ==========================================================
Line                                     At the grade
=======================================  ==========================================================
``tests/cases/case_08.txt`` line 8       the expected reset value, changed in the grade's copy
``model/recovery_model.sv`` line 82      the model's reset value, changed by the grade's patch
``tb/recovery_engine_tb.sv`` line 110    the default period, which sign-off's ``+period_ns=1`` overrides
``tb/README.rst`` line 106               an example command line, not read by the bench
=======================================  ==========================================================

No other case or bench line depends on the 850 MHz reset value or period.
The search was for those strings only; values derived from the tick (a
timeout in cycles, for example) were not searched for, and every run that
would show one passes at 1.0 ns.

3. Where the grade's LVT goes
=============================

Run r011 found 4,110 LVT cells in the grade's placed design and 1,930 in its
final layout, and had not traced which repair takes them out. Counted in the
DEF of each stage of the grade's build (macros, taps, ties and fill left
out), the LVT cells fall at the clock tree stage and partly come back at
routing:

===========  =======  =======
Stage        LVT      RVT
===========  =======  =======
placed       4,110    22,441
clock tree   1,575    25,395
routed       1,930    25,221
ECO, final   1,930    25,228
===========  =======  =======

The clock tree stage's setup repair found 2 endpoints below the flow's
margin and then sized the whole design again. Its log reads ``Resized 16726
instances: 5690 up, 0 up match, 5697 down, 5339 VT``, with the note that
before detailed routing all cells are sized together, for slack and area, and
that most of them lie on paths that met. It also removed 1,249 buffers and
inserted 1,020. That pass traded LVT for RVT wherever slack allowed. The
routing stage's repair sized 1,903 instances again (643 changes of
threshold), which brought back 355 LVT cells, and the ECO stage only added
7 hold buffers. Release 1.1's build shows the same pass at the clock tree
(17,236 instances resized, 6,055 changes of threshold).

4. Hand-off
===========

``make signoff`` builds the three hand-offs before each sign-off. After the
release bars, ``make grade-handoff`` found the grade's views up to date and
wrote its manifest again in ``build/1ghz/flow/handoff``: 21 views, commit
56e4db1, ``views/release-1.2`` and the leakage report at SS among them. The
working tree stayed clean.

5. Not done
===========

The grade's RTL and constraints did not change, so its layout, rebuilt from
the clean checkout, is release 1.2's, and its committed views stay as they
were. Nothing was checked at a parent level, and the SRAM views are
typical-only, so every macro path, the power and the IR drop remain
estimates.
