.. =============================================================================
.. r026_release_1_6.rst  Sign-off of release 1.6
.. =============================================================================

================================
r026: sign-off of release 1.6
================================

Release 1.6 is the 128-frame window derivative, release 1.4's function with a
SEQ_CNT window of 128 frames on its own outline (specification, section 25).
Its RTL and outline stay as frozen at commit b97a8da. Commit 65ea2c8 was
cloned afresh, with an empty build folder, and built at 8 threads with
``make signoff SIGNOFF_FLAGS=--release``, which applies the release bars to
every configuration but the low-power build. The run took 228 (13,688 s)
minutes. It rebuilt and judged release 1.0, ECO 1 (release 1.1), the 1.0 GHz
grade, the low-power build, the spare base, ECO 2, the portrait derivative
and the window derivative, ran the project's own checks on each layout, and
the census last:

.. code-block:: text

   SIGNOFF PASS recovery_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN recovery_engine_lp (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_portrait: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS recovery_engine_w128: 31 passed; not applicable: antenna, levels, faults

Every configuration but the low-power build passed under the release bars;
the low-power build was judged without them and stays open on its two listed
goals only. On all eight layouts every own check passed, and each self-test
failed on its bad input. The derivative's die-area goal passed (19,139 um2,
19,136 to 19,142), and its ``rebuilt`` check found the committed views equal
to those just built. ``make handoff-1.6 handoff-1.5 handoff-1.4`` then built
the three hand-offs with their manifests; release 1.6's names commit 65ea2c8.
The seven earlier final DEFs equal those of run r022 byte for byte, and the
derivative's equals that of run r025.

=======================  ==========================================
Build                    md5 of the final DEF
=======================  ==========================================
release 1.0              f89c3dbd783c398b2c97918b8d2e905a
release 1.1 (ECO 1)      70151d2c6598aee043f817dac004365a
release 1.2.1 (grade)    91dbce034a1342aa590812b280a65e21
release 1.3 (LP)         09e981c6049788e755668e7a2f4ff55f
spare base               ebd5bef394bd2d03d3fa19a6ddbbf283
release 1.4 (ECO 2)      72f769a870d5d2e82d9e359c0e3eedfe
release 1.5 (portrait)   92bb365396d16fffef3b250ed1ff0541
release 1.6 (window)     a56c50e85b966420890a95cbaa675643
=======================  ==========================================

1. Items settled before the run
===============================

The locked limits were copied in again first (commit 98bf916). They add a
goal on ``die_area_um2`` of 19,136 to 19,142 um2 to the derivative's limits,
which its die of 168.372 x 113.670 um (19,138.8 um2) meets.

The split S4 window logic is now proved by a make target, ``make
w128-window-proof``, which CI runs. The plain 128-bit form is kept as a patch
back from the split one. Each form of the tracker is synthesized with every
register kept by name, and the equivalence tool proves the plain form's
text and the split form's text each equal to the split netlist, register by
register, so both forms are equal with every register cut free. The
equivalence tool refused the first two forms of the job (two texts from the
reference writer, whose registers carry cell names), as the tool notes show,
so the open tool was not needed. The self-test plants two faults in the
steering, and each ends in a counterexample:

.. code-block:: text

   reference-split: 2 s, exit 0
       Verdict: EQUIVALENT (exit 0): ... register by register ...
   split-split: 1 s, exit 0
   reference-fault_halves: 2 s, exit 1
       Verdict: NOT-EQUIVALENT (exit 1)
       Found difference for PO: verdict_code[1]$_DFF_P_:data (index 0)
   reference-fault_select: 2 s, exit 1
       Verdict: NOT-EQUIVALENT (exit 1)
       Found difference for PO: verdict_code[0]$_DFF_P_:data (index 0)

Both targets take about 10 s. The open tool's proof of run r023 took 565 s.
Synthesis of the tracker alone estimates that the plain form misses the
1,176 ps clock by 387 ps and that the split form meets it with 18 ps to
spare.

The count of cells by unit of run r023 is now ``flow/cells_by_unit.py``
(``make w128-units``). It gives r023's release 1.6 column exactly. Its release
1.4 column came from a trial synthesis that was not kept and is marked in
r023 as not reproducible; the target compares with release 1.5's synthesis
instead (release 1.4's RTL with only the ID changed, 15,236 cells).

A scan's abort commit and a command on one exchange share the second lane,
so they issue in different cycles and take effect in the order of their
issue cycles, the command first when both could issue (interface
specification, section 9.9). With a commit first, an OPEN or CLOSE still
sees the ABTS and ABORT_COMMITTED, and the frames after the commit are
dropped until the qualifier entry is freed. With the command first, the due
abort goes with the old word and nothing is sent. Both outcomes keep the
stated rules, so the RTL is unchanged. The released model applies the
command first in either order and reports the other as a miss. The
derivative's bench patch now keeps the word that an OPEN or CLOSE replaces,
accepts a commit of it just ahead of the command, and splits its outcomes at
the next frame of the exchange. Directed case 19 of the derivative's cases
makes them meet in both orders. With the old patch it failed:

.. code-block:: text

   BENCH ERROR cycle 29091: action: seen type 1 port 0 entry 0 id 1241 ...; expected no commit due on this exchange
   BENCH ERROR cycle 29095: verdict: ... rx_id 1241: expected DELIVER NOT_TRACKED ..., seen DROP ABORTED
   BENCH ERROR cycle 29227: QUALIFIER_VALID read 00000003, expected 00000000
   BENCH ERROR 8 errors
   BENCH FAIL

With the new patch it passes, and the twelve runs of the derivative's bench
pass. The random run at seeds 1 to 60 was run with both patches: seed 60
shows the false miss with the old patch and passes with the new. The
released benches of releases 1.0 to 1.5 keep the weakness, which the bench's
known misses list with case 19.

Review row R8 and the floorplan sections of releases 1.0 to 1.5 claimed rows
with taps in the bank channels. The final DEFs were read for rows and cells
between facing macros of one row, with the results below.

=======================  =================================  ======  =========
Layout                   Gap between macros                 Rows    Cells
=======================  =================================  ======  =========
release 1.0              4 bank channels of 18.15 um        0       0
release 1.0              2 slots of 19.99 um                125     920, 718
release 1.5              4 bank channels of 18.15 um        0       0
release 1.5              queue channel of 18.42 um          125     1,165
release 1.6              6 bank channels of 18.59 um        102     103 to 768
release 1.6              action queue gap of 16.26 um       0       0
=======================  =================================  ======  =========

The bank channels of releases 1.0 to 1.5 therefore carry only the macro pin
nets, whose buffers stand outside them, and the review row and the
specification now say so.

2. Figures of the derivative
============================

The derivative's layout is that of run r025, so its figures are r025's, read
again from this run's report and own checks. The worst slack of each mode is
listed below in ps, setup at SS and hold at FF.

=============  ============  ===========
Mode           Setup (ps)    Hold (ps)
=============  ============  ===========
func           +63.2         +14.4
func_fresh     +108.3        +15.6
shift          +216.6        +14.4
shift_fresh    +275.6        +15.6
=============  ============  ===========

The static drop is 1.43% on VDD (10.04 mV, at state bank 2) and 0.73% on VSS
(5.12 mV, at the event queue), estimates on the typical-only macro views. The
own clock check reads a core clock insertion of 167.5 to 230.2 ps at SS
(skew 62.7 ps) and trunks of 518.6 um on M6 and 483.1 um on M7, with none on
other layers. The die is 19,138.8 um2 against the goal of 19,136 to 19,142,
the utilization 52.0% by the own check (52.5% by sign-off), and no cell is
SLVT (2,178 LVT of 31,413 placed standard cells). The workload's power at TT
is 47.32 mW, 38.22 mW of it in the macros with the assumed power. Coverage
is 99.60% of lines and 99.61% of branches, and 28 of 30 mutants and all 20
in control are caught.

3. CI
=====

CI (``.ci/run`` with an empty HOME, each on a clean clone, nothing else
running) passed on commit b67df19 in 783 s. The same clone with the window
derivative's targets taken out of CI's lists (its copy, bench, flow through
placement, early sign-off, placed checks and window proof) passed in 767 s.
Commit b67df19 makes the patched copies first and then runs the function
checks and the layout work side by side, each in order. In order, as before,
CI took 1,092 s without the derivative's checks and 1,488 s with them, both
beside other work (load average 2 to 10 on 15 cores), so neither of those is
a time alone; the landing's CI of commit 1e3232b took 1,231 s. Nothing left
CI for time.

4. Weaknesses and what was not run
==================================

The derivative's random run checks that its draw ended sequences both
complete and with a frame missing. At seeds 47, 48 and 51 of 1 to 60 the few
long sequences all came out one way (5 of 5 complete, 0 of 5 and 0 of 4), and
the run fails on that check with the old and the new patch alike. Sign-off
runs seeds 1 and 2, which pass; the other seeds are listed, not fixed. A
design that kept a due abort through an OPEN or CLOSE and committed it
within 512 cycles, with no frame of the exchange in between, would look the
same at the ports as the order that the derivative's model accepts, and only
case 19's expected verdicts would catch it. The low-power build was judged
without the release bars: its two goals stay open in ``signoff/pending``.
