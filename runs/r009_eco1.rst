.. =============================================================================
.. r009_eco1.rst  ECO 1 on the release's routed database
.. =============================================================================

==========================================
r009: ECO 1 on the release's routed database
==========================================

ECO 1 delivers a BA_RJT that matches a qualifier entry in ABTS_SENT, with
event type 9, where release 1.0 dropped it. The RTL and bench changes are the
patches in ``eco/``, and ``flow/eco1.tcl`` makes the change on release 1.0's
routed database before fill (``build/flow/eco/eco.odb``). These runs were made
on the working build, with release 1.0's database from r007's commit, between
commits 02b97d7 and 24bf78d. Each paragraph below is one failure, its cause and
its fix. The whole runs of release 1.1 are in r010.

1. Patched bench on release 1.0's RTL
=====================================

The patched bench and model were built with release 1.0's RTL, unpatched, and
run once, as a bench for the change must fail without it. test=ba_rjt and
test=recovery (which ends with the same cases) each stopped with 357 errors,
the first of them below.

.. code-block:: text

   BENCH ERROR cycle 1535: verdict: header sampled in cycle 1527: port 1 tag 452 crc_ok 1 r_ctl 85 f_ctl23 0 seq_id 93 seq_cnt 5003 ox_id 088c rx_id 8078: expected DELIVER CONTROL port 1 tag 452, seen DROP ABORTED port 1 tag 452
   BENCH ERROR 357 errors
   BENCH FAIL

2. Netlist names
================

The first routed ECO named a new net and a new cell alike (``eco1_abts_sent``).
The frozen check reads the final netlist, which cannot hold both, and stopped:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 84 s
           error run: yosys exited with 1: .../final.v:71677: ERROR: Cannot add cell `\eco1_abts_sent' because a signal with the same name was already created

The script now ends every new net's name in ``_net``.

3. Long taps on old nets
========================

The first placement put each new cell at the mean of the cells that it joins.
The S4 match then sat 30 um from ``h4_qualifier_hit`` and the patch gates
halfway between the match and their registers, so old nets drove long new
wires. The QN net of ``h4_qualifier_hit`` reached a slew of 151 ps against the
limit of 70 ps, 24 pins broke their limits, and the worst setup slack at SS
aged fell from 54.7 to 15.3 ps (flow's extraction). The script now starts every
cell that taps an old net or drives an old register beside that cell, splits
the match so that each old net is tapped where it is, and runs
``repair_design`` with every old cell and net held, so that only new nets are
buffered. No pin breaks a limit after the ECO, and the slack is as in
section 5.

4. Proof from any state
=======================

The first whole ECO sign-off (``build/signoff/eco1_try1``) failed equivalence:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 943 s
           fail registers: 3 of 3922 registers' next states differ from the RTL: u_exchange_tracker.event_word_header[60], u_exchange_tracker.event_word_header[62], u_exchange_tracker.event_word_header[63]

The proof compares next states register by register from any state, and so
also where the S4 flags of BA_ACC and BA_RJT are both set. The RTL then takes
the BA_ACC row, which comes first, while the ECO's match forced the BA_RJT
row's event type. The two flags never meet in use, since they decode one
R_CTL, but the match must follow the RTL. The script now also requires the
BA_ACC flag clear (one inverter, and the OR2 became an OR3). equiv and rtl then
passed, 6 of 6 items each.

5. The ECO's record
===================

The script's record (``build/eco1/flow/eco/summary.rpt`` and ``cells.rpt``)
is below: worst setup and hold slack of every scene before and after, in ps,
with the flow's extraction.

.. code-block:: text

   scene            setup_before setup_after hold_before hold_after
   func_ss                54.7       43.6       35.1       35.1
   func_ff               338.1      338.1       15.1       14.6
   func_fresh_ss         107.2      107.2       41.9       41.9
   func_fresh_ff         361.5      361.5       15.5       15.5
   shift_ss              202.6      202.2       35.1       35.1
   shift_ff              688.0      687.8       15.1       14.6
   shift_fresh_ss        262.0      261.7       41.9       41.9
   shift_fresh_ff        716.7      716.6       15.5       15.5
   cells added 35 (NOR3x1_ASAP7_75t_R 1, NOR2x1_ASAP7_75t_R 2, AND5x1_ASAP7_75t_R 1, SDFHx1_ASAP7_75t_R 4, INVx1_ASAP7_75t_R 5, OR3x1_ASAP7_75t_L 1, AND2x2_ASAP7_75t_R 5, AND3x2_ASAP7_75t_R 1, OR2x2_ASAP7_75t_R 2, AO21x1_ASAP7_75t_R 1, BUFx5_ASAP7_75t_R 4, BUFx2_ASAP7_75t_R 6, BUFx3_ASAP7_75t_R 2); repeaters 8; hold cells 4; nets rerouted 63

The cells went where the table below gives, in um from the die's corner.

==================================  ===========  ===========  =================================================
Cells                               Count        Place        Joins
==================================  ===========  ===========  =================================================
R_CTL decode (NOR3, NOR2, AND5)     3            x 2.9 to     the input buffers of ``hdr_data[191:184]``
                                                 3.3, y 53 to
                                                 54
BA_RJT flags S1 to S4 with their    7            x 2.3 to     beside the BA_ACC flags of S1 to S4
inverters                                        6.2, y 65 to
                                                 68
S4 match                            5            x 5, y 68;   beside ``h4_ba_acc`` and ``h4_crc_ok``, then
                                                 x 52 to 72,  ``h4_qualifier_hit``, ``h4_els_hit`` and
                                                 y 53 to 61   ``h4_entry_state``
gates in front of the S4 results    7            beside each  ``verdict_code[0]``, ``verdict_reason[2]``, event
                                                 register     type bits 63 to 60, ``push_event_header``
slew repair on new nets             8            x 10 to 118  the long nets of the new row
hold on the new flops               4            x 3.6 to     D of the S1 flag (two), SI of the S1 and the S3
                                                 4.5          flags
==================================  ===========  ===========  =================================================

The four flops joined chain 0 after ``u_intake.header_ba_acc``, which grew
from 255 to 259 flops. The frozen check of the ECO's sign-off found no start
cell moved, removed or resized, 35 cells added and 67 nets routed again (the
script counts 63; the router also rerouted 4 neighbours).

6. Whole ECO sign-off at commit e7a969f
=======================================

A whole sign-off of the ECO's layout, in a clone of commit e7a969f on a copy
of release 1.0's build, with ``--record``, ended as below.

.. code-block:: text

   FAIL  gatesim      20 of 24 items passed, 468 s
           fail synth/test=random,seed=1: fails from seed2, seed3, ones: BENCH FAIL, after: BENCH ERROR cycle 1146: more than 64 open outcomes at header sampled in cycle 1145: ...
   SIGNOFF FAIL recovery_engine_eco1 (not signed off): 29 passed; failed: gatesim; not applicable: antenna, levels, faults, record

The gate-level runs start the registers from random values. From three of
the four starting states the random runs of seeds 1 and 2 reached more open
outcomes than the bench's limit of 64, on the synthesized and the final
netlist alike, and the RTL bench did the same with the simulator's random
register reset. The bench keeps one model copy for each order that the
specification leaves free, and the BA_RJTs that the random runs now send add
such orders. A BA_RJT of an exchange whose abort is due is delivered with
CONTROL both before and after the commit, with BA_RJT_RECEIVED only after it,
so the two copies stay open until the event port, which the random runs stall,
tells them apart. Seven exchanges with aborts due at once took the count from
48 to 96 at the failing header. The limit is the checker's capacity and no
check: a run that goes over it drops copies and fails. The random start only
moves the traffic, since the stimulus follows the register and command
handshakes. The bench patch raises the limit to 256. The largest count seen
from 30 random starts of both seeds was 144 (test=random seed 2), and no other
run keeps more than 14 open. With that limit, ``--only design,bench,gatesim``
passed all 24 gate-level items in the working build.

The same probe found two weaknesses that stay as they are. In the RTL bench
started from random register values, the assertions of
``exchange_tracker.sv`` (lines 1011 and 1017 of release 1.0) fire at 1 ns,
before the synchronized reset has taken effect, because their ``disable iff
(reset_n !== 1'b1)`` does not disable them in two-state simulation when the
reset starts at 1. This is in release 1.0's locked RTL and touches only RTL
runs from random starts, not the netlists that gatesim runs. In release 1.0's
bench, one alternative in ``collect_operations`` can never be true, since the
list was emptied just before it.

Every other check passed, with the goals of the frozen check within their
bounds:

.. code-block:: text

   cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_added 35 (at most 70), nets_rerouted 67 (at most 126)

Its figures were written to ``runs/signoff.csv`` as the rows of
``recovery_engine_eco1``.
