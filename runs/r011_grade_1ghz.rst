.. =============================================================================
.. r011_grade_1ghz.rst  First build and sign-off of the 1.0 GHz grade
.. =============================================================================

===================================================
r011: first build and sign-off of the 1.0 GHz grade
===================================================

The 1.0 GHz grade is release 1.1's function with CLOCK_PERIOD_PS set to 1000
(``grade/rtl.patch``) and the reference model's reset value of TICK_CYCLES set
to 40,000,000 (``grade/bench.patch``), built on ``build/1ghz/flow`` with the
release's stage scripts and ``CORE_PERIOD_PS=1000``. These runs were made on
the working build, at 8 threads, between commits 32af76f and 2a2271c. Release
1.0's and release 1.1's databases were rebuilt from the same checkout for the
comparison. Each section below is one attempt, its cause and its fix. The
whole run of release 1.2 is in r012.

1. Release 1.1's synthesis at 1.0 ns
====================================

With the release's synthesis script and the grade's SDC, synthesis estimated
-143.1 ps, and the placed design at SS aged with ideal clocks ended at
-38.1 ps (TNS -69.5 ps). The two failing ends were the stored-entry counts of
the event and action queues, whose update from ``event_ready`` and
``action_ready`` rippled its carry through seven ``FAx1`` cells, about 30 ps a
bit, after an input budget of 451 or 400 ps:

.. code-block:: text

   u_action_builder.event_stored[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  936.97  975.02  -38.05 (VIOLATED)
   u_action_builder.event_stored[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  941.49  972.91  -31.42 (VIOLATED)

Every other end kept at least 4.8 ps. The grade's synthesis now leaves out
``FAx1``, so adders are built from gates, and puts no price on leakage, so
LVT is taken wherever it is faster. The same RTL then synthesized to 15,929
cells (15,463 before) and placed at +36.8 ps with TNS 0. That is within the
plan's 5% of the period at placement, so the run went on to routing:
+13.8 ps after the clock tree, +33.2 ps after routing and the ECO stage, hold
+14.5 ps at FF, 0 router violations.

2. Pins placed by the grade's netlist
=====================================

The first whole sign-off of the grade gave setup +39.1 ps and hold +14.3 ps,
and failed the frozen check on pins and pin order against release 1.0's
final DEF:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 190 s
   pins: 534 changes: action_data[0] (was M4 155.328 23.136 155.412 23.16, is M6 155.343 12.416 155.412 12.448) ...
   pin_order: 503 changes: action_data[0] (was right edge after action_data[2], is right edge after action_data[1]) ...

The pin placer orders the pins of each edge by the netlist that it sees, so
the grade's own netlist gave another order. The grade's floorplan now copies
every signal pin of release 1.0's floorplan DEF (shape, layer and status)
after the pin placer, and stops if any entry cannot be read or any port is
left without its pin. The pins section of the grade's floorplan DEF then
equals release 1.0's line for line, and the frozen check passes 4 of 4.

With release 1.0's pins the placed design ended at +37.3 ps, the clock tree
at 217.1 ps of insertion, and the ECO stage at +36.7 ps setup and +15.1 ps
hold (7 cells added, 2 resized, 18 nets routed again). Two runs of the same
inputs gave the same final DEF (md5 91dbce03...).

Two make calls on one build folder raced during these runs: one parsed the
grade's make rules before the pin copy was added and rebuilt the stages
without it, while the other rebuilt them with it, so each rewrote the stamps
of the other. Both were stopped and the stages rebuilt alone.

3. Sign-off
===========

``make grade-signoff SIGNOFF_FLAGS=--record`` gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 192 s
   PASS  slack        72 of 72 items passed, 167 s
   OPEN  bench        15 of 16 items passed, 373 s
   OPEN  coverage     1 of 2 items passed, 458 s
   OPEN  mutants      0 of 1 items passed, 497 s
   OPEN  gatesim      22 of 24 items passed, 535 s
   SIGNOFF OPEN recovery_engine_1ghz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults, record

The open items are one fault of the locked cases, not of the design. Case 8
reads TICK_CYCLES after reset and expects release 1.1's value:

.. code-block:: text

   BENCH ERROR cycle 10461: tests/cases/case_08.txt line 8: register 11 reads 02625a00, case expects 020701a6

0x02625A00 is 40,000,000, the grade's reset value, which review finding G1
asks for. The cases are locked and the grade may change neither them nor the
bench beyond the reference model's reset value, so run test=directed fails
on the RTL and on both netlists. Coverage and mutants need every run to pass
before they count, so they do not run at all. The five items stand in
``signoff/pending``. The other eleven runs pass on the RTL and, from three
random starts and from all ones, on the synthesized and final netlists, and
coverage and mutants of release 1.1's RTL, which differs only in
CLOCK_PERIOD_PS, pass in release 1.1's sign-off; coverage and mutants of the
grade's own RTL were not measured.

Every own check passed on the grade's layout, and each of the nine self-tests
failed on its bad input: four-state reset, floorplan (utilization 51.4%,
every macro in its orientation, channels of 18.154 um), scan shift through
all 16 chains of the placed and final netlists, derates, SLVT (0.0% of 27,158
cells), clock latency (158.4 to 220.5 ps at SS against 350 ps), clock layers
(trunk 299.1 um on M6 and 311.2 um on M7, none below), and the six Liberty
views against the flat block. The resolved SDC of each mode, read back alone,
gave 27,956 figures with none differing.

4. Slack by mode
================

The worst setup and hold slack of each mode and corner, in ps, from the
sign-off of section 3 (release 1.1's from r010):

=============  =====  =====  =====  =====  =====  =====  ============  ===========
Mode           Setup  Setup  Setup  Hold   Hold   Hold   Setup SS      Hold FF
               SS     TT     FF     SS     TT     FF     release 1.1   release 1.1
=============  =====  =====  =====  =====  =====  =====  ============  ===========
func           41.2   198.2  275.3  37.7   23.6   14.5   56.2          14.0
func_fresh     91.9   223.0  294.7  42.5   27.8   16.1   112.1         15.1
shift          170.6  449.1  591.1  37.7   23.6   14.5   212.8         14.0
shift_fresh    221.8  482.9  614.3  42.5   27.8   16.1   271.5         15.1
=============  =====  =====  =====  =====  =====  =====  ============  ===========

5. Worst path of each class
===========================

The worst path of each class in mode ``func``, setup at SS and hold at FF in
ps, from the flow's reports of both layouts (``build/eco1/flow/reports`` and
``build/1ghz/flow/reports``, ``func/classes.rpt``; the reset bypass from
``shift/classes.rpt``). The flow's reports read the same netlist and SPEF as
sign-off with OpenSTA, and their worst setup lies 3.7 ps (grade) and 7.2 ps
(release 1.1) under sign-off's.

=====================  ==========  =========  ==========  =========  =====================================================
Class                  1.1 setup   1.1 hold   1.2 setup   1.2 hold   Worst setup path of the grade
=====================  ==========  =========  ==========  =========  =====================================================
whole block            49.0        14.6       37.5        15.1       ``push_action`` to the ACTIONS counter
S4 verdict             49.0        25.5       50.0        24.8       ``h5_bitmap[62]`` to ``verdict_code[1]``; release
                                                                     1.1's ``verdict_reason[2]`` behind the ECO gate
                                                                     now keeps more
qualifier table        55.7        15.1       48.2        15.1       ``l5_state[1]`` to an entry state; release 1.1's
                                                                     expiry pick from ``tick`` no longer leads
one-cycle loop,        94.3        21.1       52.0        20.0       ``h5_rebased`` to ``h5_state[11]``, as in 1.1
header lane
one-cycle loop,        260.7       15.8       74.4        16.7       ``l5_state[1]`` to ``l5_state[9]``
second lane
core reset tree        104.2       22.0       146.9       22.6       ``second_stage`` to ``event_data[17]``
queue macros           142.6       18.5       70.4        19.1       ``action_ready`` to the action queue's address
S3 macro read          274.7       190.9      184.5       186.6      state bank 3 read data to ``h4_span_merged[5]``
S2 macro address       222.1       35.5       138.2       27.3       sweep to the read address of state bank 1
S5 macro write         217.4       17.8       78.9        22.9       ``h5_write_state`` to state bank 3's write data
headers in             317.5       14.8       183.7       16.9       ``hdr_data[190]`` to the BA_RJT flag, 400 ps outside
commands in            283.3       15.6       195.0       18.4       ``cmd_opcode[0]`` to ``cmd_ready``, 451 ps outside
``cmd_ready`` out      442.5       52.5       315.6       65.3       edge register to the pin, 451 ps outside
verdicts out           342.6       51.6       228.4       53.8       edge register to the pin, 502 ps outside
actions out            232.1       56.1       193.8       66.6       edge register to the pin, 400 ps outside
``action_ready`` in    74.1        23.3       57.5        15.9       to the action queue count, 400 ps outside
events out             357.6       52.9       246.6       54.6       edge register to the pin, 451 ps outside
``event_ready`` in     66.7        23.3       50.1        24.8       to the event queue count, 451 ps outside
register port in       5,541.9     17.2       5,524.5     17.9       4 ns outside in a 10 ns period
register port out      5,748.6     46.8       5,754.7     49.2       4 ns outside
core_clk to reg_clk    940.4       none       802.7       none       bound of one core period
reg_clk to core_clk    321.4       none       164.2       none       held address to the core read data
reset pins             1,057.2     none       879.3       none       pin to the first synchronizer stage
reset bypass, shift    202.4       none       196.6       none       ``rst_n`` to ``event_data[17]`` through the
                                                                     test bypass, 1.000 ns bound
scan chain             324.8       14.6       254.5       15.1       ``scan_in[0]`` to its first flop
=====================  ==========  =========  ==========  =========  =====================================================

The plan expected every internal path to lose 176 ps and the port paths 176
ps less the cut in their budget, which would have left the S4 verdict, the
qualifier and the header loop about 120 ps short and ``action_ready`` and
``event_ready`` about 30 ps short. Synthesized and repaired for 1.0 ns, the
logic is faster: the header loop lost 42 ps, the S4 verdict gained 1 ps, the
core reset tree gained 43 ps, and ``event_ready`` lost 17 ps. The shift
bypass keeps 196.6 ps under its 1.000 ns bound, far more than the 30 ps that
the plan's subtraction gave, because the reset tree was built again.

6. Threshold mix, power and clock
=================================

The logic cells of each final layout by threshold, as the project's SLVT
check counts them (macros, taps, ties and fill left out):

=========  ==============  ===============  =====  =======
Release    LVT             RVT              SLVT   All
=========  ==============  ===============  =====  =======
1.1        1,945 (7.0%)    25,861 (93.0%)   0      27,806
1.2        1,930 (7.1%)    25,228 (92.9%)   0      27,158
=========  ==============  ===============  =====  =======

The grade's placed design held 4,110 LVT cells (15.5%) in CI's check of the
same inputs, so about half of the LVT that placement had is gone after the
clock tree, routing and ECO stages. Run r013 (section 3) traces it to the
setup repair of the clock tree stage, which sizes every cell again.

The plan held LVT as the first lever and SLVT as the second. Neither was
needed beyond what synthesis and repair chose: the grade closed with 7.1%
LVT and no SLVT, and the paths that limited it in section 1 were a structure (the ripple
carry), not a threshold.

Power, clock and drop from the two sign-offs (release 1.1 from r010):

==================================  ============  ============
Figure                              Release 1.1   Release 1.2
==================================  ============  ============
power at TT, workload               35.21 mW      41.33 mW
macros, assumed power included      27.41 mW      32.05 mW
standard cells                      7.80 mW       9.28 mW
leakage at TT (sign-off)            1.30 mW       1.30 mW
leakage at SS, 100 C (own script)   1.366 mW      1.367 mW
  standard cells                    0.077 mW      0.078 mW
  macros (typical-only views)       1.289 mW      1.289 mW
supply current at 0.70 V            50.3 mA       59.0 mA
IR drop, VDD and VSS                0.62%         0.73%
clock mean arrival, SS aged         189.8 ps      187.5 ps
clock skew                          13.0 ps       15.8 ps
port skew                           4.7 ps        5.4 ps
==================================  ============  ============

The workload runs 21,997 cycles of 1.0 ns at the grade, against 21,905 of
1.176 ns in release 1.1, and used 909.1 nJ. The current rises by 17.4%, as
review finding G2 foresaw.

7. Unchanged releases and the ECO script
========================================

The constraints now take the core period and the port budgets from
CORE_PERIOD_PS. Release 1.0 rebuilt with them gives a final DEF equal to
r010's byte for byte (md5 f89c3dbd...). ``flow/eco1.tcl`` now stops on a pin
whose hold slack it cannot read, where it took 1e6 ps before. Release 1.1
rebuilt with the fix gives a final DEF equal to r010's (md5 70151d2c...). In
a session on the ECO's database with no constraints read, the check stopped as
it must, and with the functional SDC it read the slack:

.. code-block:: text

   without constraints:
   error: eco1: no hold slack on u_intake.header_ba_rjt$_DFF_P_/D ('INF')
   with constraints:
   slack 96.160217

Not checked here: coverage and mutants of the grade's RTL (section 3), and
the grade at a parent level.
